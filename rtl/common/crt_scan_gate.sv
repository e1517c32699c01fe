// ------------------------------------------------------------------
// crt_scan_gate.sv
// Scan input gate, closed outside shift
// ------------------------------------------------------------------

module crt_scan_gate (
  input  logic data,
  input  logic enable,
  output logic gated
);

  // A cell of its own, so that the flow finds it by name and holds
  // its enable pin by case analysis
  AND2x2_ASAP7_75t_L u_and (
    .A (data),
    .B (enable),
    .Y (gated)
  );

endmodule
