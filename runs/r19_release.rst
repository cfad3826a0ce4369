Run 19: release sign-off from a clean clone
===========================================

Commit ``d1b0558`` was cloned into an empty folder with an empty build folder, and
``make signoff`` ran once from start to end, at 8 threads for the flow and ``-j 8`` for
the sign-off command, with nothing changed in the clone while it ran. It took 139
minutes and ended ``SIGNOFF PASS mld: 30 passed; not applicable: frozen, antenna,
levels, record``; every project check in ``build/signoff-steps/summary.txt`` passed.
``signoff run signoff/mld.toml --release`` then ran on the same build (below). The
run wrote ``runs/signoff.csv`` with ``--record``.

Every stage's result equals run 18's, which built the same scripts in the working
folder: the slack and repair counts below are the same, and the five committed views
were equal byte for byte to the ones this run built, before the sign-off's rebuilt
check compared them. The routed picture (``layout.png``) is the same file.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup SS (ps)
     - hold FF (ps)
     - repair
   * - synthesis
     - 74
     - 
     - 
     - 62,662 cells, 9,045 flops
   * - floorplan, grid
     - 78
     - 
     - 
     - 
   * - placement
     - 497
     - -0.37
     - 
     - ideal clocks; 199 port buffers, 114 tie cells (50 ``TIELO``, 64 ``TIEHI``), 11
       buffers for slew; 37 buffers and 59 resized for setup
   * - clock tree
     - 528
     - -0.7
     - +8.5
     - 8 leaf buffers moved, 1 leaf copy, 10 delay buffers; 361 buffers for the
       fanout of ``scan_en``; 359 resized for setup; 2,130 hold buffers (functional)
       and 12 (shift)
   * - global route
     - 465
     - -2.2
     - +10.0
     - no overflow; 15 buffers, 882 resized, 48 hold buffers, none in shift mode
   * - detailed route
     - 1,820
     - +7.4
     - +4.4
     - no marker; extracted
   * - ECO
     - 1,256
     - +11.7
     - +7.7
     - 147 hold buffers and 1 cell resized, none in shift mode, no clock buffer; 298
       nets changed and 299 routed, no marker
   * - final, GDS, views
     - 544
     - 
     - 
     - fill, DEF, netlist, GDS and the eight views
   * - sign-off command
     - about 2,500
     - +11.661
     - +7.698
     - 30 checks passed
   * - project checks
     - about 360
     - 
     - 
     - invariants, scan shift, four-state reset, clock report, loop slack, views
       check and chip-side read

Times of the routing stages include their extraction after the database is written.
The ECO took 1,256 s here against 1,077 s in run 18 for identical work; the cause of
the difference was not looked into. Both are about half of run 17's full re-route
(2,342 s).

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 270 s
   PASS  slack        36 of 36 items passed, 277 s
   PASS  clocks       16 of 16 items passed, 706 s
   PASS  faults       4 of 4 items passed, 703 s
   figures: bench_line_cycles=256 synth_cells=62662 die_area_um2=30039 core_area_um2=28292
     cell_area_um2=9600.6 wire_length_um=3.6002e+05 power_mw=76.682 period_ns=0.88889
     setup_slack_ns=0.011661 hold_slack_ns=0.007698
   SIGNOFF PASS mld: 30 passed; not applicable: frozen, antenna, levels, record

The electrical check now judges the SDCs' limits (320 ps data slew, 60 ps on every
clock pin at every corner, fanout 32) as well as Liberty's, and passed in both modes at
SS, TT and FF. The four planted faults were each caught: the broken accumulate bypass
by the bench's loop run (pixel mismatch at cycle 12,324), the cut scan chain by
``make scan-shift`` (chain 7), the late clock sink by ``make clock-report`` (skew), and
the sourced SDC by ``make views-check``.

Project checks
--------------

.. code-block:: text

   invariants: PASS 12 of 12 runs
   scan_shift: PASS 8 chains, 9045 scan flops
   reset_x: PASS netlist
   clock_report: insertion 273.7 ps at u_regs.window_table[456]_reg/CLK, limit 350 ps
   clock_report: skew 71.9 ps, from 201.8 ps at u_corner_store.g_bank[0].u_bank.u_macro/clk, limit 80 ps
   clock_report: stream port registers 157, -27.4 ps at u_stream_in.skid_data[9]_reg/CLK to +12.2 ps at u_stream_out.m_axis_tdata[6]_reg/CLK from the mean, limit 30 ps
   clock_report: slvt 3.8% (2555 of 67904 standard cells), limit 35%
   clock_report: insertion 188.1 ps at u_ifft.g_stage[0].u_stage.line_pending[3]_reg/CLK, limit 350 ps
   clock_report: skew 49.7 ps, from 138.4 ps at u_corner_store.g_bank[0].u_bank.u_macro/clk, limit 80 ps
   loop_slack: SS worst 13.9 ps (bank->merge 13.9 ps, merge->merge 106.7 ps)
   views: PASS build/mld/views
   views_read: SS worst setup slack 11.661 ps from the views, 11.661 ps at sign-off, difference +0.000 ps
   views_read: FF worst hold slack 7.698 ps from the views, 7.698 ps at sign-off, difference -0.000 ps
   views_read: PASS abstract

Against run 17
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 19
   * - setup at SS
     - +11.7 ps
     - +11.7 ps
   * - hold, worst over modes and corners
     - +8.4 ps
     - +7.7 ps
   * - accumulate loop at SS
     - +11.7 ps
     - +13.9 ps
   * - insertion at SS / FF
     - 260.0 / 179.7 ps
     - 273.7 / 188.1 ps
   * - skew at SS / FF
     - 73.4 / 50.5 ps
     - 71.9 / 49.7 ps
   * - stream port registers from the mean, SS
     - -9.2 to +10.1 ps
     - -27.4 to +12.2 ps
   * - IR drop VDD / VSS
     - 1.92 / 1.72%
     - 1.92 / 1.72%
   * - SLVT share
     - 3.4%
     - 3.8%
   * - ECO
     - every net routed again, 2,342 s
     - 299 nets routed, 1,256 s

Three figures moved the wrong way, each within its limit. Insertion grew by 13.7 ps at
SS because the trunk gained a level of buffers to keep its slew under 60 ps. Hold is
0.7 ps lower because the ECO's last hold buffers land differently on the new layout;
it repairs to 10 ps on its own extraction. The earliest stream port register,
``u_stream_in.skid_data[9]_reg``, is 27.4 ps ahead of the mean against 9.2 ps before:
the input skid registers share a branch with later registers, which levelling cannot
delay further without delaying those. The sign-off's own port check allows 44 ps and
passed; the project's tighter 30 ps target has 2.6 ps left. The skew margin grew to
8.1 ps; ``r18_closure_at_cause.rst`` says which sinks set it and what would widen it.

Release sign-off
----------------

``signoff run signoff/mld.toml --release --out build/signoff-release -j 8`` ran on the
same build right after the first sign-off call, beside the project's checks, and took
40 minutes:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 703 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mld: 31 passed; not applicable: frozen, antenna, levels

The record check compared its figures with the ``runs/signoff.csv`` that the first call
had just written. Both calls' lines are in ``r19_signoff_excerpt.txt``.

Not checked in this run
-----------------------

The sign-off's DRC ran on 62 of the die's 308 windows. Icarus does not read the RTL,
so the four-state reset check ran on the final netlist only. The bound invariants ran
on the RTL only.
