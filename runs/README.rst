mld runs
========

Every run below is of the full design at 1.125 GHz. Timing is the functional mode at
SS with the 5% derates, the 10% macro derate and 27 ps of setup uncertainty, on
placement parasitics with ideal clocks. Hold, overflow and DRC are not judged before
the clock tree and routing. The RTL of runs 1 to 27 is that of commit ``9aa8308``
(release 1.2's change in runs 22 to 26 is a metal-only change on that layout); runs 28
to 31 take the mended RTL of release 1.3. Runs 1 to 6 used working copies of the
synthesis script and settings, which the records describe; run 7 is the committed flow.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - stage reached
     - cells after synthesis
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - 1
     - first flow: generic abc in ``synth``, liberty abc at 888 ps, every flavour
     - placement
     - 59,148
     - -249.7
     - -76,423
     - not judged
     - not judged
     - not judged
     - 16,278
   * - 2
     - liberty abc at 600 ps
     - placement
     - 56,480
     - -222.9
     - -23,225
     - not judged
     - not judged
     - not judged
     - 16,237
   * - 3
     - abc script balanced for depth three times
     - placement
     - 67,722
     - -170.9
     - -69,747
     - not judged
     - not judged
     - not judged
     - 17,457
   * - 4
     - as run 2, LVT only in abc
     - placement
     - 56,480
     - -200.8
     - -14,814
     - not judged
     - not judged
     - not judged
     - 16,025
   * - 5
     - as run 3, LVT only in abc; stopped at the start of setup repair (-240.9 ps)
     - placement, stopped
     - 67,722
     - -240.9
     - -65,053
     - not judged
     - not judged
     - not judged
     - not reached
   * - 6
     - no generic abc in ``synth``, LVT only in abc, delay-oriented mapping
     - placement
     - 62,460
     - -0.7
     - -2.0
     - not judged
     - not judged
     - not judged
     - 16,130
   * - 7
     - run 6 as committed in ``8f55fb5``, 8 threads
     - placement
     - 62,460
     - -0.7
     - -2.0
     - not judged
     - not judged
     - not judged
     - 16,130

Runs 8 and 9 built clock trees on run 1's placement to choose the tree's structure;
runs 10 and 11 take run 7's placement through the scripted tree and global routing,
with working copies of ``flow/scripts/cts.tcl`` and ``flow/backend.mk`` that precede
those of the commit that adds these rows.
From the tree on, timing is reported at SS for setup and at FF for hold, with the
functional constraints read again after the tree. Clock figures are the project's
own: the largest insertion delay and the skew over all 8,959 register and 9 macro
clock pins.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
     - overflow
     - DRC
     - insertion SS / FF (ps)
     - skew SS / FF (ps)
     - cell area (um2)
   * - 8
     - stock tree from the corner root, no repair
     - clock tree
     - -710.2
     - -133,465
     - -471.9
     - not judged
     - not judged
     - 709 / 490
     - 188 / 157
     - not recorded
   * - 9
     - scripted H-tree trunk to 16 taps, gates cloned at the taps, before repair
     - clock tree
     - -419
     - not recorded
     - not recorded
     - not judged
     - not judged
     - 321 / 229
     - 50 / 45
     - not recorded
   * - 10
     - run 9's tree on run 7's placement, setup and hold repair
     - clock tree
     - -2.2
     - -9.1
     - +9.7
     - not judged
     - not judged
     - 341 / 235
     - 67 / 46
     - not recorded
   * - 11
     - global route of run 10 with repair, global-route parasitics
     - global route
     - -2.0
     - -3.6
     - +10.0
     - 0
     - not judged
     - 297 / 193
     - 64 / 45
     - not recorded
   * - 12
     - clean rebuild at ``68e3a87`` (8 threads): run 7's placement again, the committed tree
     - clock tree
     - -2.1
     - -10.5
     - +9.2
     - not judged
     - not judged
     - 308 / 222
     - 67 / 50
     - 16,687
   * - 13
     - global route of run 12 with repair, global-route parasitics
     - global route
     - -1.2
     - -6.3
     - +10.0
     - 0
     - not judged
     - 284 / 200
     - 65 / 50
     - not recorded
   * - 14
     - detailed route of run 13, extracted parasitics (OpenROAD's rules)
     - detailed route
     - -18.9
     - -451.9
     - +4.1
     - 0
     - 1 (M4 spacing)
     - 252 / 175
     - 58 / 44
     - not recorded
   * - 15
     - the first whole ``signoff run`` on run 14 with fill (``r15_first_signoff.rst``)
     - sign-off, FAIL
     - -18.9
     - -451.9
     - -77.8 (shift)
     - 0
     - 1 (M4 spacing)
     - not run
     - not run
     - 16,716 (with fill stage)
   * - 16
     - ECO on run 14 at ``1886fbf``'s script but for the reach of 50 um: ties, far clock
       sinks, setup and hold in both modes, every net routed again
     - ECO
     - +4.8
     - 0
     - +5.0
     - 0
     - 1 (M4 spacing)
     - 271 / 188
     - 78 / 57
     - 16,734
   * - 17
     - ``make signoff`` on a clean clone: synthesis with register arrays mapped first,
       line buffers 4.32 um apart, ECO with the 80 um reach (``r17_make_signoff.rst``)
     - sign-off, PASS
     - +11.7
     - 0
     - +8.4
     - 0
     - 0
     - 242 / 168
     - 67 / 47
     - 16,716
   * - 18
     - ``a82e439`` in the working build: ties at placement, leaf buffers among their
       registers, trunk buffered at three levels, shift-mode hold in the repair
       procedure, design-rule limits in the SDCs, incremental ECO
       (``r18_closure_at_cause.rst``)
     - ECO
     - +11.7
     - 0
     - +7.7
     - 0
     - 0
     - 255 / 176
     - 66 / 46
     - 16,688
   * - 19
     - ``make signoff`` on a clean clone of ``d1b0558`` (release 1.0), then
       ``--release`` (``r19_release.rst``)
     - sign-off, PASS
     - +11.7
     - 0
     - +7.7
     - 0
     - 0
     - 255 / 176
     - 66 / 46
     - 16,688
   * - 19f
     - ``make eco-fails``: run 19's routed database with metal of a pinless net planted over
       a tie cell's output pin, whose wire was removed (4 threads)
     - ECO, stopped as intended
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 1 (the planted short, M2)
     - not recorded
     - not recorded
     - not recorded
   * - 20
     - the scripts of ``62876ea`` in the working build: 34 spare groups in the placement
       stage, the folded tree script, the views' fixes; structure, equiv, rtl and
       crossings passed on its placed database (``r21_release.rst``)
     - ECO
     - +11.9
     - 0
     - +9.5
     - 0
     - 0
     - 253 / 174
     - 66 / 45
     - 16,770
   * - 20t
     - ``make spare-eco`` with ``eco/spare_trial.tcl`` on a copy of run 20's final
       database (4 threads); frozen failed on the first trial configuration, lvs and
       routing passed
     - metal-only change
     - +11.9
     - 0
     - +9.5
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 16,770
   * - 21
     - ``make signoff`` on a clean clone of ``62876ea`` (release 1.1), then
       ``--release`` (``r21_release.rst``)
     - sign-off, PASS
     - +11.9
     - 0
     - +9.5
     - 0
     - 0
     - 253 / 174
     - 66 / 45
     - 16,770
   * - 21t
     - ``make spare-eco`` on a copy of run 21's final database, then the trial
       configuration of ``51f34cc`` (``--only frozen,lvs,routing``)
     - metal-only change, PASS
     - +11.9
     - 0
     - +9.5
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 16,770
   * - 22a
     - release 1.2 change at 4 threads, the whole router capped at M5
       (``r22_saturated_eco.rst``)
     - metal-only change, stopped (DRT-0155, a base net's guide on M6)
     - not judged
     - not judged
     - not judged
     - not recorded
     - not judged
     - not judged
     - not judged
     - 16,770
   * - 22c
     - ``make eco-final`` at 8 threads, scan hosts in chains 5 and 6
     - metal-only change, routed with 0 markers, stopped in the stage's length report;
       outputs deleted by make
     - not judged
     - not judged
     - not judged
     - not recorded
     - 0
     - not judged
     - not judged
     - 16,770
   * - 22b
     - release 1.2 change at 4 threads on the working build's base, first tapped nets
       (``r22_saturated_eco.rst``); ``--only equiv,rtl,structure,crossings,frozen``
     - metal-only change, equiv FAIL (lane 0's overflow net was a part of it)
     - not judged
     - not judged
     - not judged
     - not recorded
     - 0
     - not judged
     - not judged
     - 16,770
   * - 22d
     - ``make eco-final`` at ``7e0cea8``, lane 0's overflow net corrected
     - metal-only change, routed
     - +10.1 (flow)
     - 0
     - +9.4 (flow)
     - not recorded
     - 0
     - not judged
     - not judged
     - 16,770
   * - 22e
     - ``make spare-eco`` at the change of ``762ca83`` (scan enable of ``SATURATED``)
     - metal-only change, routed
     - +10.1 (flow)
     - 0
     - +9.4 (flow)
     - not recorded
     - 0
     - not judged
     - not judged
     - 16,770
   * - 23
     - ``make signoff`` on the working build at ``bac5ca5`` with 22d
       (``r23_r25_signoff.rst``)
     - sign-off, FAIL (electrical: a scan enable net of 33 pins)
     - +10.1
     - 0
     - +9.3
     - 0
     - 0
     - 272 / 186
     - 71 / 49
     - 16,770
   * - 24
     - clean clone of ``bac5ca5``, ``make signoff``, stopped after the base check
     - base rebuilt, MD5 equal to release 1.1's
     - not judged
     - not judged
     - not judged
     - not recorded
     - not judged
     - not judged
     - not judged
     - not judged
   * - 25
     - ``make signoff`` on the working build at ``762ca83`` with 22e, then
       ``--release`` on the same build (``r23_r25_signoff.rst``)
     - sign-off, PASS; ``--release`` PASS
     - +10.4
     - 0
     - +9.3
     - 0
     - 0
     - 272 / 186
     - 71 / 49
     - 16,770
   * - 26
     - release run: clean clone of ``8cb0efe``, ``make signoff``, then ``--release``
       on the same build (``r26_release.rst``)
     - sign-off, PASS; ``--release`` PASS
     - +10.4
     - 0
     - +9.3
     - 0
     - 0
     - 272 / 186
     - 71 / 49
     - 16,770
   * - 27
     - clean clone of ``62876ea`` (release 1.1), ``make final`` (``r26_release.rst``,
       Release 1.1 from its own commit)
     - base final database, MD5 equal to release 1.1's
     - not judged
     - not judged
     - not judged
     - not recorded
     - not judged
     - not judged
     - not judged
     - not judged
   * - 28
     - full run of the mended RTL at ``42d171f``, outline derived from the netlist
       (``r28_r29_release13.rst``)
     - final database and views; outline 217.728 x 138.24 um, above the locked die area,
       so not signed off
     - +12.3 (flow)
     - 0
     - +6.8 (flow)
     - 0
     - 0
     - not judged
     - not judged
     - not judged
   * - 29
     - full run with the frozen outline at ``4d62803``, views at ``cae4ccb``, then
       ``make signoff`` and ``--release`` on the same build (``r28_r29_release13.rst``);
       a clean clone of ``4d62803`` built the same final database (MD5 equal)
     - sign-off, PASS
     - +3.8
     - 0
     - +9.7
     - 0
     - 0
     - 280 / 193
     - 73 / 51
     - 16,982
   * - 30
     - release 1.3 rebuilt in a worktree of ``4a7c56f`` from run 31's placed database,
       ``make final``, then ``signoff run --only parasitics,electrical,clocks`` and
       ``make clock-report`` (``r30_r31_clock_slew.rst``)
     - final database, MD5 equal to release 1.3's; ``make clock-report`` fails at
       ``clock_trunk/A`` (61.3 ps at SS)
     - +3.8 (flow)
     - 0
     - +9.7 (flow)
     - 0
     - 0
     - 280 / 193
     - 73 / 51
     - 16,982
   * - 31
     - a repeater on the trunk's root wire at ``55512f2``: ``make place`` from an empty
       folder, ``make final``, views, then ``make signoff``, and ``--release`` on the
       same build at ``01ca3eb`` (``r30_r31_clock_slew.rst``)
     - sign-off, PASS; ``--release`` PASS
     - +5.9
     - 0
     - +8.2
     - 0
     - 0
     - 288 / 195
     - 72 / 49
     - 16,983
   * - 32
     - run 31's stage inputs with the comment of ``flow/backend.mk`` reworded, in a
       worktree, ``make final`` from run 31's placed database (``r30_r31_clock_slew.rst``)
     - final database, MD5 equal to run 31's; ``make signoff`` at ``84f6b07`` PASS
     - +5.9
     - 0
     - +8.2
     - 0
     - 0
     - 288 / 195
     - 72 / 49
     - 16,983

Runs 12 to 21 report clock figures from the flow's own logs (the mean of early and late
arrival on OpenROAD's extraction); the figures of runs 17, 19 and 21 on the sign-off
SPEF are in their records. The timing of the trial runs is the spare ECO stage's own,
on its extraction. Runs 23, 25, 26 and 29 to 32 report the clock figures of ``make clock-report`` on
the sign-off's SPEF (late arrival with the 5% derate), as the release records do; the
flow's own logs were not read for them. Run 24's base stages wrote no figure that was
read; its record gives the base check.

Records of the runs that decided something:

* ``r01_first_placement.rst``: the first placed database and the paths that limit it
* ``r06_adder_structure.rst``: the cause of the slow adders and the synthesis fix
* ``r07_place_excerpt.txt``: lines of the timing report and the floorplan check of run 7
* ``r07_scan_shift_excerpt.txt``: the scan shift simulation through all eight chains of run 7
* ``placed.png``: run 7's placed layout, made by ``make placed-picture``
* ``r08_clock_stock_tree.rst``: why the stock tree missed insertion and skew, and the
  scripted trunk that replaced it
* ``r09_clock_trunk.rst``: how the trunk's stages were set against the 170 ps budget
* ``r11_global_route_excerpt.txt``: lines of the tree and global-route logs of runs
  10 and 11
* ``r15_first_signoff.rst``: the first whole sign-off run, its seven failures and the
  fix of each
* ``r16_eco.rst``: the ECO on run 14, and why the clock buffers' reach went to 80 um
* ``r17_make_signoff.rst``: the clean rebuild and sign-off that passed
* ``r17_signoff_excerpt.txt``: the sign-off command's output of run 17
* ``r18_closure_at_cause.rst``: each violation class moved to its stage, the design-rule
  limits, and the ECO that routes only what it changed
* ``r19_release.rst``: the release sign-off from a clean clone, ``make signoff`` and
  ``--release``
* ``r19_signoff_excerpt.txt``: the sign-off command's output of run 19
* ``r21_release.rst``: release 1.1 from a clean clone: the spares, their trial on the
  placed database and their metal-only trial, the views' fixes, the checks seen failing,
  ``make signoff`` and ``--release``
* ``r21_signoff_excerpt.txt``: the sign-off command's output of run 21 and of the
  spare trial
* ``signoff.csv``: run 31's figures (release 1.4), written by ``make signoff``
  (``signoff run signoff/mld.toml --record``); those of runs 21, 26 and 29 are in their
  records and in the history of this file
* ``layout.png``: run 21's routed layout with the spare groups marked, made by
  ``make picture``
* ``r22_saturated_eco.rst``: the release 1.2 change's stage runs, the wrong overflow
  net that ``equiv`` found, the fanout that run 23 found, and the bench change's faults
* ``r23_r25_signoff.rst``, ``r25_signoff_excerpt.txt``: the sign-off runs of the change,
  the base rebuilt from a clean clone, the new paths, the tapped nets and the DRC
  windows
* ``layout_1.2.png``: the changed layout, spare groups in black and the 22 spare
  cells of the change in red, made by ``make eco-picture`` in run 25 and again, byte
  for byte, in run 26
* ``r26_release.rst``, ``r26_signoff_excerpt.txt``: release 1.2 from a clean clone:
  ``make signoff`` (the base check, the change, the sign-off and the project's checks)
  and ``--release``
* ``r28_r29_release13.rst``, ``r29_signoff_excerpt.txt``: release 1.3, the mended RTL
  in a full run: the outline that moved in run 28 and its fix, run 29's stages, the
  clean clone's MD5 sum, ``make signoff`` and ``--release``
* ``layout_1.3.png``: run 29's routed layout with the spare groups marked, made by
  ``make picture``
* ``r30_r31_clock_slew.rst``, ``r31_signoff_excerpt.txt``: the clock-path slew miss of
  release 1.3 seen on its rebuilt layout (run 30), its cause and fix, release 1.4's
  full run and ``make signoff`` (run 31), and the rebuild after a comment change (run 32)
* ``layout_1.4.png``: run 31's routed layout with the spare groups marked, made by
  ``make picture``

Run 16 was judged by ``signoff run --only slack,electrical,clocks,routing,gatesim`` on
its final database: slack (36 of 36 items, both modes, SS, TT and FF), electrical and
clocks passed, and routing kept the one marker at the abutted line buffers. On the
sign-off SPEF the project's clock figures (late arrivals with the 5% derate) read
291.1 ps of insertion and 83.6 ps of skew at SS, over the 80 ps limit, because its
reach buffers took in the latest registers; the reach was raised to 80 um after it. The
accumulate loop read +8.7 ps (``make loop-slack``).
