.. ------------------------------------------------------------------
.. taps_trial.rst
.. Farrow window size from the lane's cell count
.. ------------------------------------------------------------------

=====================================
Run T1: Farrow Window from Cell Count
=====================================

The Farrow window T was chosen by synthesizing the whole lane for every
accepted value, with the lane's own synthesis script and settings
(``scripts/taps_trial.sh 4 5 6 7 8``, commit 8c1773c). The table lists the
cell counts that Yosys reported.

====  ======  ==========  =====
T     Cells   Area (um2)  Flops
====  ======  ==========  =====
4     22,718  2,816.3     2,535
5     22,050  2,790.3     2,557
6     23,880  3,114.2     2,871
7     23,357  2,964.1     2,847
8     26,878  3,521.7     3,107
====  ======  ==========  =====

T = 6 comes nearest the 24,000 cells of the plan (120 below) and stays the
default of ``lane``. T = 7 is smaller than T = 6 because its window is
symmetric, so mirrored taps of equal weight share one constant multiplier.
An earlier trial on the RTL of the same morning gave the same order, with
23,843 cells at T = 6.
