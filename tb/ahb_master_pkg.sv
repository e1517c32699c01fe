// ------------------------------------------------------------------
// ahb_master_pkg.sv
// AHB-Lite master for the testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

package ahb_master_pkg;

  import craterellus_tb_pkg::*;

  localparam int HANG_LIMIT = 200;

  // Inputs change a little after the edge, so that no order of clock
  // buffering inside the design can see them early
  localparam realtime DRIVE_DELAY_NS = 0.2;

  class ahb_master;

    virtual craterellus_tb_if bus;
    bit                       trace;

    function new(virtual craterellus_tb_if bus_handle);
      bus = bus_handle;
      trace = $test$plusargs("trace_ahb");
    endfunction

    task reset_signals();
      bus.ahb_hsel = 0;
      bus.ahb_haddr = '0;
      bus.ahb_htrans = TRANS_IDLE;
      bus.ahb_hwrite = 0;
      bus.ahb_hsize = 3'd2;
      bus.ahb_hwdata = '0;
      bus.foreign_wait = 0;
    endtask

    // Between transfers the slave is often selected with IDLE
    task drive_idle();
      bus.ahb_hsel <= #(DRIVE_DELAY_NS) 1'($urandom);
      bus.ahb_htrans <= #(DRIVE_DELAY_NS) TRANS_IDLE;
      bus.ahb_haddr <= #(DRIVE_DELAY_NS) 12'($urandom);
      bus.ahb_hwrite <= #(DRIVE_DELAY_NS) 1'($urandom);
      bus.ahb_hsize <= #(DRIVE_DELAY_NS) 3'd2;
    endtask

    task present(input ahb_xfer_t item);
      bus.ahb_hsel <= #(DRIVE_DELAY_NS) item.sel;
      bus.ahb_htrans <= #(DRIVE_DELAY_NS) item.trans;
      bus.ahb_haddr <= #(DRIVE_DELAY_NS) item.addr;
      bus.ahb_hwrite <= #(DRIVE_DELAY_NS) item.write;
      bus.ahb_hsize <= #(DRIVE_DELAY_NS) item.size;
    endtask

    // Runs the list back to back. With at_edge set the caller has just
    // seen a rising edge and the first address phase starts at once.
    task run(inout ahb_xfer_t list [$], input bit at_edge = 0);
      int next;
      int in_address;
      int in_data;
      int foreign_left;
      int stuck;
      bit error_wait;
      next = 0;
      in_address = -1;
      in_data = -1;
      foreign_left = 0;
      stuck = 0;
      error_wait = 0;
      if (list.size() == 0)
        return;
      if (!at_edge)
        @(posedge bus.hclk);
      present(list[0]);
      list[0].address_cycle = bus.smp_cycle;
      in_address = 0;
      next = 1;
      while (in_address >= 0 || in_data >= 0) begin
        @(posedge bus.hclk);

        // hresetn drops whatever is in flight
        if (!bus.hresetn) begin
          drive_idle();
          bus.foreign_wait <= #(DRIVE_DELAY_NS) 0;
          bus.ahb_hwdata <= #(DRIVE_DELAY_NS) $urandom;
          return;
        end

        if (bus.ahb_hready) begin
          if (in_data >= 0) begin
            list[in_data].rdata = bus.ahb_hrdata;
            list[in_data].done_cycle = bus.smp_cycle;
            if (bus.owner) begin
              list[in_data].resp = bus.ahb_hresp ? RESP_ERROR : RESP_OKAY;
              if (bus.ahb_hresp && !error_wait)
                bench_fail($sformatf("AHB: ERROR at 0x%03h without its first cycle", list[in_data].addr));
              if (!bus.ahb_hresp && error_wait)
                bench_fail($sformatf("AHB: first ERROR cycle at 0x%03h ended with OKAY", list[in_data].addr));
            end else
              list[in_data].resp = RESP_OKAY;
          end
          if (in_data >= 0 && trace)
            $display("AHB %s 0x%03h data 0x%08h resp %0d waits %0d cycles %0d..%0d", direction_text(list[in_data].write),
                     list[in_data].addr, list[in_data].write ? list[in_data].wdata : list[in_data].rdata,
                     list[in_data].resp, list[in_data].waits, list[in_data].address_cycle, list[in_data].done_cycle);
          in_data = in_address;
          in_address = -1;
          error_wait = 0;
          stuck = 0;
          if (in_data >= 0) begin
            bus.ahb_hwdata <= #(DRIVE_DELAY_NS) list[in_data].write && list[in_data].trans == TRANS_NONSEQ ? list[in_data].wdata : $urandom;
            if (!list[in_data].sel) begin
              foreign_left = list[in_data].foreign_waits;
              bus.foreign_wait <= #(DRIVE_DELAY_NS) foreign_left > 0;
            end
          end else
            bus.ahb_hwdata <= #(DRIVE_DELAY_NS) $urandom;
          if (next < list.size()) begin
            present(list[next]);
            list[next].address_cycle = bus.smp_cycle;
            in_address = next;
            next++;
          end else
            drive_idle();
        end else begin
          if (in_data >= 0) begin
            list[in_data].waits++;
            if (bus.owner) begin
              if (bus.ahb_hresp && error_wait)
                bench_fail($sformatf("AHB: first ERROR cycle at 0x%03h lasts two cycles", list[in_data].addr));
              if (!bus.ahb_hresp && error_wait)
                bench_fail($sformatf("AHB: first ERROR cycle at 0x%03h not followed by the second", list[in_data].addr));
              error_wait = bus.ahb_hresp;
            end
          end
          if (foreign_left > 0) begin
            foreign_left--;
            bus.foreign_wait <= #(DRIVE_DELAY_NS) foreign_left > 0;
          end
          stuck++;
          if (stuck > HANG_LIMIT)
            bench_fail($sformatf("AHB: transfer at 0x%03h hangs", in_data >= 0 ? list[in_data].addr : 12'h0));
        end
      end
    endtask

    task single(inout ahb_xfer_t item, input bit at_edge = 0);
      ahb_xfer_t list [$];
      list.push_back(item);
      run(list, at_edge);
      item = list[0];
    endtask

  endclass

endpackage
