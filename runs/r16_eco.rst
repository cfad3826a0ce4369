Run 16: the ECO on the first routed database
============================================

The ECO stage (``flow/scripts/eco.tcl``) ran on run 14's routed database, with the
reach of its clock buffers at 50 um, to clear what run 15's sign-off found. It took
2,626 s at 8 threads, most of it routing every net again on its guides. The tool's
lines:

.. code-block:: text

   timing routed SS setup: worst slack -18.9 ps, total negative slack -451.9 ps
   eco: clock_reach_0 drives 1 registers of clknet_3_0_0_pclk
   eco: clock_reach_1 drives 3 registers of clknet_4_0__leaf_u_regs.config_clk
   eco: clock_reach_2 drives 1 registers of clknet_4_12__leaf_u_regs.config_clk
   [INFO RSZ-0042] Inserted 50 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 64 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0051] Resized 6 instances: 2 up, 0 up match, 0 down, 4 VT
   [INFO RSZ-0032] Inserted 176 hold buffers.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   timing eco SS setup: worst slack 4.8 ps, total negative slack 0.0 ps
   timing eco FF hold: worst slack 5.0 ps, total negative slack 0.0 ps
   clock eco SS: insertion 271.2 ps at u_regs.cfg_shift[2]_reg/CLK, ... skew 77.8 ps

``signoff run --only slack,electrical,clocks,routing,gatesim`` on its final database
passed slack (36 of 36 items, setup +4.8 ps, hold +5.5 ps), electrical, clocks and
gatesim, and kept the one routing marker at the abutted line buffers, which only the
floorplan could mend. The project's clock script on the sign-off SPEF then failed:

.. code-block:: text

   clock_report: insertion 291.1 ps at u_regs.cfg_shift[2]_reg/CLK, limit 350 ps
   clock_report: skew 83.6 ps, from 207.5 ps at u_resample.u_coef.u_coefficients.u_macro/clk, limit 80 ps
   clock_report: FAIL slow skew 83.6 ps over 80 ps

Cause: only the pclk reset register (93 um from its leaf buffer) had broken the clock
slew limit, but the 50 um reach also gave buffers to ``u_regs.cfg_shift``, 53 to 69 um
from theirs. Those were already the latest registers, and the buffer's delay added
about 20 ps to the skew. Fix: the reach went to 80 um (``1886fbf``). In run 17 no
register lay beyond it and the skew read 73.4 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 16
   * - setup at SS (ps)
     - -18.9
     - +4.8
   * - hold at FF (ps)
     - +4.1
     - +5.0
   * - skew over all sinks at SS, flow / sign-off SPEF (ps)
     - 58.1 / not run
     - 77.8 / 83.6
