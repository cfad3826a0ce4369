Run 17: clean rebuild and sign-off
==================================

``make signoff`` ran in a fresh clone with an empty build folder, at 8 threads for the
flow and ``-j 8`` for the sign-off command. It ended ``SIGNOFF PASS mld: 28 passed``,
and every project check in ``build/signoff-steps/summary.txt`` passed.

How the run went
----------------

The clone started at commit ``21aa7c3`` and rebuilt synthesis, floorplan, grid,
placement, tree, global and detailed route from it. While detailed routing ran, the
clone was brought forward (``git pull``) to ``1886fbf``, which changed the ECO script
before that stage started: registers get a clock buffer of their own only beyond 80
um from their leaf buffer, after run 16 showed that 50 um took in the latest registers
and raised the skew. The make that was running had read the old setting's variable,
which the new script no longer reads, so the ECO ran as committed. The first sign-off
call stopped at once (``SIGNOFF ERROR``: the folder held the step logs of make
signoff); the clone was brought forward to ``9af5d18``, which moves those logs beside
the folder, and ``make signoff`` was started again. It rebuilt nothing, since no
stage's inputs had changed, and ran the sign-off command and the project's checks.
The commits between ``21aa7c3`` and ``9af5d18`` changed no input of the stages before
the ECO.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup SS (ps)
     - hold FF (ps)
     - note
   * - synthesis
     - about 75
     - 
     - 
     - 62,670 cells, 9,045 flops
   * - placement
     - 
     - -0.17
     - 
     - ideal clocks, placement parasitics
   * - clock tree
     - 411
     - -1.8
     - +8.1
     - insertion 289 / 206 ps, skew 66 / 45 ps before global route
   * - global route
     - 373
     - -2.7
     - +10.0
     - no overflow, 16.7% of the routing resources used
   * - detailed route
     - 1,948
     - +8.1
     - +0.5
     - no marker left, extracted
   * - ECO
     - 2,342
     - +11.7
     - +8.4
     - 114 tie cells, 1 cell resized, 165 hold buffers (func) and 8 (shift), every
       net routed again, no marker left
   * - final
     - 26
     - +11.7
     - +8.4
     - fill; 16,716 um2 of cells, 59%

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_line_cycles=256 synth_cells=62662 die_area_um2=30039 core_area_um2=28292
     cell_area_um2=9628.4 wire_length_um=3.5179e+05 power_mw=76.687 period_ns=0.88889
     setup_slack_ns=0.011664 hold_slack_ns=0.008419 timed_endpoints=47138 exceptions=9

The static drop read 1.92% on ``VDD`` and 1.72% on ``VSS`` (TT, the workload's 76.7
mW, 54 feed points a rail). The DRC deck ran on 62 of 308 windows and found 40,366
markers in 16 rules that stock blocks break, none in others. The whole output is in
``r17_signoff_excerpt.txt``.

Project checks
--------------

.. code-block:: text

   scan_shift: PASS 8 chains, 9045 scan flops
   reset_x: netlist 0 unknown clk domain outputs in 810 samples, 0 unknown pclk domain outputs in 69 samples
   clock_report: slow insertion 260.0 ps, skew 73.4 ps, stream port registers -9.2 to +10.1 ps, slvt 3.4%
   clock_report: fast insertion 179.7 ps, skew 50.5 ps, stream port registers -8.4 to +7.7 ps
   loop_slack: SS worst 11.7 ps (bank->merge 11.7 ps, merge->merge 97.2 ps), every path into merge 11.7 ps
   views: PASS build/mld/views

The clock figures are late arrivals with the 5% derate on the sign-off SPEF, over
8,959 registers and 9 macro clock pins. The reset check's verdict line in this run
read a bare ``PASS``; the script now says ``PASS netlist``, and a second call on the
same netlist printed that. After the run, ``make loop-slack-fails``,
``make clock-report-fails`` and ``make views-check-fails`` were run on the same build
and failed as intended on their bad inputs.

Not checked
-----------

The SRAM macros' timing and power are typical-only estimates, and their GDS is empty.
DRC ran on the command's sample of windows. The ``rtl`` check rests on random cycles
for 696 of 28,470 compare points.

After run 17
------------

The bench then gained three directed runs for cases R14 to R16 of
``doc/design_review.rst`` (commit ``7758ebd``), which changed no RTL.
``signoff run --only design,bench,coverage,mutants,gatesim`` on run 17's two netlists
then passed: design 14 of 14 items, bench 16 of 16, coverage 3 of 3, gatesim 24 of 24,
mutants 2 of 2 with the same four survivors.
