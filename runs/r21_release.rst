Run 21: release 1.1 sign-off from a clean clone
================================================

Commit ``62876ea`` was cloned into an empty folder with an empty build folder, and
``make signoff`` ran once from start to end, at 8 threads for the flow and ``-j 8`` for
the sign-off command, with nothing changed in the clone while it ran. It took
137 minutes and ended ``SIGNOFF PASS mld: 30 passed; not applicable: frozen, antenna,
levels, record``; every project check in ``build/signoff-steps/summary.txt`` passed.
``signoff run signoff/mld.toml --release`` then ran on the same build (below). The run
wrote ``runs/signoff.csv`` with ``--record``.

Run 20 built the same scripts in the working folder before the release commit, and
the committed views of ``62876ea`` are its views. Run 21's ``final.odb`` has the same
MD5 sum as run 20's, and its five small views equalled the committed ones byte for
byte.

Spare cells
-----------

The placement stage adds the spare groups after global placement, scan stitching and
tie repair, and fixes them once legalized. Seeded on a 4 by 3 grid and completed at the
points of the rows furthest from any group, the plan gave 34 groups:

.. code-block:: text

   spares: 34 groups, planned reach 25.92 um
   spares: 646 cells

The first placement of run 20 planned 33 groups with a reach of 26.6 um on its own
samples, but ``make spares`` measured 40.0 um at (49.0, 70.6) um on the placed
database. The planner had taken every fourth row segment rather than every fourth row
height, and at heights where the macros cut the rows into four segments that skipped
the rows between the line buffers and bank 0. Counted by row height, it placed 34
groups, and ``make spares`` measured 25.9 um.

Before the whole run, the logic checks were tried on run 20's placed database with a
copy of ``signoff/mld.toml`` whose ``odb`` was ``build/mld/place.odb`` (no rebuilt or
fault entries), ``--only structure,equiv,rtl,crossings -j 4``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 52 s
   PASS  crossings    8 of 8 items passed, 85 s
   PASS  rtl          7 of 7 items passed, 666 s

None of them needed an entry for the spares. ``signoff run --early`` on the same
database passed ``constrained``, so the unclocked spare flip-flops do not count as
unclocked registers (their clock pins are constant). The floorplan check of CI first
failed on the spares (``FAIL 68 flops are not scan flops on a chain``) and now counts
them off the chains. ``make scan-shift`` on the placed database:

.. code-block:: text

   scan_shift: 9045 scan flops, 9045 on chains, 68 spare flops outside them
   scan_shift: PASS 8 chains, 9045 scan flops, 68 spare flops off the chains

``make spares-fails`` removes group 0, one NAND gate of group 3 and the fixed status
of a flip-flop of group 5, and sees each fail:

.. code-block:: text

   spares: FAIL spare_g03 holds 1 of 2 NAND2x1_ASAP7_75t_L
   spares: FAIL spare_g05_sdfhx1_1 is PLACED, not fixed
   spares: FAIL reach 45.2 um exceeds 30 um

Metal-only trial
----------------

``make spare-eco`` ran the change ``eco/spare_trial.tcl`` on a copy of the final
database. It connects ``spare_g10_nand2x1_1`` (inputs from ``u_regs.busy_reg`` and
``u_regs.irq_level_reg``) and ``spare_g10_sdfhx1_1`` (data from
``u_regs.irq_level_reg``, clock from the leaf net that clocks that register), cutting
their ties; their outputs stay open. The stage destroys the wires of the five touched
nets and routes them again, and writes a new final database, netlist and GDS:

.. code-block:: text

   spare_eco: spare_g10_nand2x1_1/A from spare_g10_hi to _000344_
   spare_eco: spare_g10_nand2x1_1/B from spare_g10_hi to _000495_
   spare_eco: spare_g10_sdfhx1_1/D from spare_g10_lo to _000495_
   spare_eco: spare_g10_sdfhx1_1/CLK from spare_g10_lo to clknet_leaf_5_clock_free_7_out
   spare_eco: 5 nets routed again: spare_g10_lo _000344_ clknet_leaf_5_clock_free_7_out spare_g10_hi _000495_
   spare_eco: 0 router markers
   timing spare_eco SS setup: worst slack 11.9 ps, total negative slack 0.0 ps
   timing spare_eco FF hold: worst slack 9.5 ps, total negative slack 0.0 ps

On run 20's database the stage took 1,820 s at 4 threads beside other runs, almost all
of it the router's pin access over the whole block. The first trial configuration
listed M1 to M7 and V1 to V6 under ``layers``, which the ``frozen`` check holds
unchanged, so it failed and named what the change touched: new vias and wires of the
five nets on M1 to M5 and V1 to V4, nothing above. ``lvs`` (7 of 7) and ``routing``
(6 of 6) passed in the same run. With the layers above the change (M6 to M9, V5 to V8)
held, ``frozen`` passed 11 of 11 items. On run 21's final database (a copy in a checkout of ``51f34cc``, which differs from
``62876ea`` only in that configuration's ``layers``, at 4 threads beside the sign-off), the stage took 1,901 s and made
the same five edits, and the trial configuration passed in one run:

.. code-block:: text

   signoff run signoff/spare_trial/mld.toml --only frozen,lvs,routing --out build/signoff-spare-trial -j 4
   PASS  frozen       11 of 11 items passed, 256 s
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  routing      6 of 6 items passed, 531 s

The worst setup and hold slack after the change were those of the final database
(+11.9 and +9.5 ps on the stage's own extraction), so the two reused cells and their
five nets cost nothing measurable.

Hand-off views
--------------

The abstract now obstructs the outline on M1 to M9. Before, ``write_abstract_lef``
bloated only the extent of the block's shapes, which ended 0.409 um short of the north
edge; ``views.tcl`` adds a die-sized obstruction on every routing layer in the session
that writes the abstract. Both timing models are rewritten in the session that writes
them: ``VDD`` and ``VSS`` become ``pg_pin`` with a ``voltage_map`` on the voltage of
the kit's libraries of the corner (0.63 V at SS, 0.77 V at FF), and every pin names
them as related supplies. ``make views-read-fails`` now fails on an abstract with the
north strip open and on a model with ``VDD`` as a signal input:

.. code-block:: text

   views_read: FAIL M4 open from (0, 137.831) to (217.296, 138.24) um, 217.296 by 0.409 um along the north edge
   views_read: FAIL supply VDD of mld_FF.lib has direction input, not power
   views_read: FAIL voltage_map VDD is 0.63 V in mld_FF.lib, 0.77 V in asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib

Checks seen failing
-------------------

``make invariants-fails`` applies seven RTL faults to copies of the RTL and four faults
of the bench's APB master, and sees each named assertion fire in its run, among them
``last_taps_back_to_back``, ``skid_loaded``, ``first_beat_meets_empty``,
``apb_no_stale_ready``, ``apb_setup_first``, ``apb_access_follows_setup``,
``apb_enable_with_select`` and ``apb_access_ends``. It runs in CI.

``make eco-fails`` plants metal of a pinless net over the output pin of a tie cell
whose wire it removes, on a copy of run 19's routed database, and runs the ECO stage
on it at 4 threads (46 minutes, once, not in ``make signoff``):

.. code-block:: text

   eco: 302 nets changed, 303 nets rerouted
   eco: 1 router markers
   Error: eco.tcl, 138 eco: the router left 1 markers, see .../eco_marker/eco_drc.rpt

   violation type: Short
   	srcs: net:net net:planted_metal
   	bbox = (81.7150, 94.8420) - (81.7430, 94.8600) on Layer M2

The tree script's two loops that found a clock net's driver and loads, and three
smaller ones, are one procedure now. The tree stage, run at 4 threads on run 19's
placed database with the script before and after, wrote byte-identical databases.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup SS (ps)
     - hold FF (ps)
     - repair
   * - synthesis, floorplan, grid
     - about 150
     -
     -
     - 62,662 cells, 9,045 flops
   * - placement
     - about 590
     - -0.37
     -
     - ideal clocks; 34 spare groups added after the tie repair; the run shared the
       machine with a CI rehearsal
   * - clock tree
     - 462
     - -0.7
     - +8.5
     - 2,130 hold buffers (functional) and 12 (shift); clock figures equal to run 19's
   * - global route
     - 443
     - -1.4
     - +10.0
     - no overflow
   * - detailed route
     - 1,704
     - -1.1
     - +2.1
     - no marker; extracted
   * - ECO
     - 1,156
     - +11.9
     - +9.5
     - 140 hold buffers, 1 buffer for slew and 2 cells resized, none in shift mode;
       288 nets changed and routed, no marker
   * - sign-off command and project checks
     - about 2,900
     - +11.877
     - +9.547
     - 30 checks passed; every project check passed

The spares left the clock tree's figures after the tree stage equal to run 19's to the
tenth of a picosecond, and every later figure within a few picoseconds of it.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 344 s
   PASS  crossings    8 of 8 items passed, 657 s
   PASS  rtl          7 of 7 items passed, 1531 s
   PASS  faults       4 of 4 items passed, 756 s
   figures: bench_line_cycles=256 synth_cells=62662 die_area_um2=30039 core_area_um2=28292
     cell_area_um2=9681.8 wire_length_um=3.597e+05 power_mw=76.665 period_ns=0.88889
     setup_slack_ns=0.011877 hold_slack_ns=0.009547
   SIGNOFF PASS mld: 30 passed; not applicable: frozen, antenna, levels, record

Project checks
--------------

.. code-block:: text

   invariants: PASS 12 of 12 runs
   scan_shift: PASS 8 chains, 9045 scan flops, 68 spare flops off the chains
   reset_x: PASS netlist
   clock_report: insertion 271.6 ps at u_regs.window_table[456]_reg/CLK, limit 350 ps
   clock_report: skew 71.2 ps, from 200.4 ps at u_corner_store.g_bank[0].u_bank.u_macro/clk, limit 80 ps
   clock_report: stream port registers 157, -27.0 ps at u_stream_in.skid_data[9]_reg/CLK to +12.0 ps at u_stream_out.m_axis_tdata[42]_reg/CLK from the mean, limit 30 ps
   clock_report: slvt 3.7% (2542 of 68531 standard cells), limit 35%
   clock_report: insertion 185.8 ps at u_regs.window_table[456]_reg/CLK, limit 350 ps
   clock_report: skew 48.7 ps, from 137.1 ps at u_corner_store.g_bank[0].u_bank.u_macro/clk, limit 80 ps
   loop_slack: SS worst 14.3 ps (bank->merge 14.3 ps, merge->merge 101.9 ps)
   spares: 34 groups, 510 free gates, 68 free flops, area 83.0 um2 (0.29% of the core)
   spares: reach 25.9 um (limit 30 um), furthest point at 186.00 3.38 um
   spares: PASS 34 groups within 30 um
   views: PASS build/mld/views
   views_read: SS worst setup slack 11.877 ps from the views, 11.877 ps at sign-off, difference -0.000 ps
   views_read: FF worst hold slack 9.547 ps from the views, 9.547 ps at sign-off, difference -0.000 ps
   views_read: PASS abstract

``make views-read-fails`` and ``make spares-fails`` were run on run 21's views and
final database after the sign-off and failed as intended on every planted case.

Against run 19
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (1.0)
     - run 21 (1.1)
   * - setup at SS
     - +11.661 ps
     - +11.877 ps
   * - hold, worst over modes and corners
     - +7.698 ps
     - +9.547 ps
   * - accumulate loop at SS
     - +13.9 ps
     - +14.3 ps
   * - insertion at SS / FF
     - 273.7 / 188.1 ps
     - 271.6 / 185.8 ps
   * - skew at SS / FF
     - 71.9 / 49.7 ps
     - 71.2 / 48.7 ps
   * - stream port registers from the mean, SS
     - -27.4 to +12.2 ps
     - -27.0 to +12.0 ps
   * - IR drop VDD / VSS
     - 1.92 / 1.72%
     - 1.92 / 1.72%
   * - SLVT share
     - 3.8%
     - 3.7%
   * - line rate
     - 256 cycles
     - 256 cycles
   * - standard-cell area
     - 9,600.6 um2
     - 9,681.8 um2
   * - ECO
     - 147 hold buffers, 299 nets routed, 1,256 s
     - 140 hold buffers, 288 nets routed, 1,156 s

No figure moved the wrong way. The spares' own share is their 83.0 um2 of area and
0.3 points of utilization. The legalizer moved cells aside to make room for them, so
the routed layout differs slightly from run 19's; the ECO repairs hold to 10 ps on its
own extraction, and the 1.8 ps that hold gained at sign-off comes from where its last
buffers landed, not from a change of the repair. The SLVT share fell partly because
646 LVT spares joined the count.

Release sign-off
----------------

``signoff run signoff/mld.toml --release --out build/signoff-release -j 8`` ran on the
same build right after ``make signoff`` and took 40 minutes:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 711 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mld: 31 passed; not applicable: frozen, antenna, levels

The record check compared its figures with the ``runs/signoff.csv`` that ``make
signoff`` had just written. Both calls' lines are in ``r21_signoff_excerpt.txt``.

Release 1.0
-----------

A clean clone of ``d1b0558`` ran ``make place`` at 8 threads beside this run. Its
``place.odb`` has the MD5 sum of run 19's (``0a04458e...``), so release 1.0 still
builds from its commit. The later stages of 1.0 were not rerun.

Not checked in this run
-----------------------

The sign-off's DRC ran on 62 of the die's 308 windows. Icarus does not read the RTL,
so the four-state reset check ran on the final netlist only. The bound invariants ran
on the RTL only. ``make eco-fails`` ran once on run 19's routed database, not on run
21's.
