Runs 28 and 29: release 1.3, the mended RTL in a full run
=========================================================

Release 1.3 mends four RTL faults of release 1.2 (``doc/release.rst``). The fix of the
START check adds 74 flip-flops and their adders to the register block, more than
the 490 free spare gates and 66 free spare flip-flops of release 1.2 could make, so the
change was laid out in a full run from synthesis rather than as a metal-only change.
Release 1.2's RTL and bench were first taken into ``rtl/`` and ``tb/`` (``e3b1932``), the
four tests added and seen failing (``514aaf2``), and the RTL mended (``42d171f``).

Run 28: the outline moved
-------------------------

``make final gds`` on the working build at 8 threads, with the RTL of ``42d171f``.
Synthesis gave 63,464 cells (8,402.8 um2 of cells against 8,291 at RTL freeze), and the
floorplan, which derived the core from the netlist's area at 54%, gave::

    cells 8402.8 um2, macros 6962.2 um2, core 213.408 x 133.380 um, die 217.728 x 138.240 um

The run reached its final database (setup +12.3 ps, hold +6.8 ps on the flow's own
extraction) and views, in which the abstract's outline and every pin had moved. The die
of 30,098.7 um2 is above the locked goal of 30,040 um2, and the outline was fixed at RTL
freeze, so nothing of run 28 was signed off.

Fix (``4d62803``): the flow takes the frozen core, 212.976 x 132.84 um, from
``CORE_WIDTH`` and ``CORE_HEIGHT``, and ``make check`` holds the die to 217.296 x 138.24
um (``make check-fails`` sees it fail on a die one column of sites wider) and the
starting utilization to 54% (the mended RTL fills 54.3%).

Run 29: the full run and its sign-off
-------------------------------------

``make final gds`` on the working build at 8 threads, 00:09 to 01:14, with the stage
inputs of ``4d62803``:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - note
   * - tree
     - -0.4
     - +6.7
     - insertion 303.2 ps at SS, skew 68.3 ps, 9,035 registers
   * - global route, repaired
     - -1.5
     - +10.0
     - 0 overflow, M2 at 36% of its resources
   * - detailed route
     - +6.6
     - +4.0
     - 0 violations
   * - ECO stage
     - +3.8
     - +9.7
     - 172 cells added, 342 nets routed again, 0 router markers
   * - sign-off
     - +3.774
     - +9.729
     - worst setup ``u_ifft.g_stage[3].u_stage.select_real[1]`` to ``first_imag[28]``;
       worst hold into ``u_resample.u_coef.macro_wdata[43]``

The ECO stage's hold repair took 2.8 ps of the setup slack that detailed routing had
left; the worst path lies in the IFFT, not in the new check logic.

A clean clone of ``4d62803`` (plain build folder) ran ``make final gds`` at 8 threads,
00:09 to 01:11, beside the working build. Both final databases have the MD5 sum
``77bb7defe498e7d93baf0e537b7b88da``. Their GDS files differ in 346 bytes, all in the
time stamps of the library and structure records.

``make views`` and ``make views-commit pin-table`` followed (``cae4ccb``): the timing
models and constraint views changed, and the abstract and the pin table are byte for
byte release 1.1's. ``make signoff`` then ran on the working build at ``cae4ccb``, 01:18
to 01:56 (37 minutes; no stage was rebuilt, since every stage's inputs equal those of
``4d62803`` in content), and ended::

    SIGNOFF PASS mld: 30 passed; not applicable: frozen, antenna, levels, record

with ``lock`` 2 of 2, ``slack`` 36 of 36, ``electrical`` 19 of 19, ``equiv`` 6 of 6,
``rtl`` 7 of 7 (506 of 28,701 points on 20,000 random cycles), ``gatesim`` 24 of 24,
``bench`` 16 of 16, ``mutants`` 2 of 2 (survivors 3, 8, 102 and 103), ``faults`` 4 of 4,
``drc`` 3 of 3 (62 of 308 windows), ``lvs`` 7 of 7 (``r29_signoff_excerpt.txt``). The
project's checks in ``build/signoff-steps/summary.txt`` all passed: bound invariants 12
of 12 runs; scan shift through 8 chains (1,290 twice, 1,291 five times, 86 in ``pclk``),
9,121 flip-flops, 0 mismatches, 68 spare flip-flops off the chains; reset-X on the
netlist; clock report at SS and FF; loop +15.4 ps (estimate); spares; views; views
read alone (setup 3.774 ps and hold 9.729 ps, equal to the sign-off).

The figures that it wrote into ``runs/signoff.csv`` were committed as ``d8e6ad4``, with
the layout picture. ``signoff run signoff/mld.toml --release --out
build/signoff-release -j 8`` then ran on the same build at ``d8e6ad4``, 01:58 to 02:36,
while the README and the release and integration notes were being edited in the
working tree, and ended::

    SIGNOFF PASS mld: 31 passed; not applicable: frozen, antenna, levels

with ``record`` 18 of 18 and ``lock`` 2 of 2. A CI rehearsal (a clean clone of
``d8e6ad4``, ``.ci/run`` with an empty home and 4 threads) passed in 15 min 51 s; it
saw the new die check fail on the widened database and pass on the placed one (core
212.976 x 132.84 um, starting utilization 54.31%).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 29 (1.3)
     - run 26 (1.2)
   * - cells after synthesis (``synth_cells``)
     - 63,456
     - 62,487 (release 1.1's layout kept)
   * - setup at SS
     - +3.774 ps
     - +10.389 ps
   * - hold, worst over both modes
     - +9.729 ps
     - +9.327 ps
   * - insertion delay, SS and FF
     - 280.1 and 192.6 ps
     - 271.6 and 185.8 ps
   * - skew, SS and FF
     - 73.4 and 50.6 ps
     - 71.2 and 48.7 ps
   * - stream port registers from the mean, SS
     - -18.8 to +12.3 ps
     - -27.0 to +12.1 ps
   * - accumulate loop at SS (estimate)
     - +15.4 ps
     - +14.3 ps
   * - SLVT share
     - 3.8%
     - 3.7%
   * - static IR drop, TT (estimate)
     - 2.29% ``VDD``, 1.65% ``VSS``, at 77.6 mW
     - 1.92% and 1.72%, at 76.7 mW
   * - cell area
     - 9,894.6 um2
     - 9,681.8 um2
   * - wire length
     - 371,295 um
     - 360,791 um
   * - spares
     - 34 groups, 510 free gates, 68 free flip-flops, reach 25.9 um
     - 490 gates and 66 flip-flops left, reach 25.9 um

Not run or not judged
---------------------

- The release 1.3 sign-off ran on the working build. The clean clone of ``4d62803`` was
  built to its final database and GDS from an empty folder; it was then brought to
  ``6be500a`` (no stage input changed) and ran ``make signoff`` there, 02:43 to 03:34:
  no stage was rebuilt, the views were built and equalled the committed ones
  (``rebuilt`` 5 of 5), the sign-off ended ``SIGNOFF PASS mld: 29 passed; not
  applicable: lock, frozen, antenna, levels, record`` (``lock`` not applicable, since
  that folder has no lock beside it), every project check passed, and the figures it
  wrote equalled ``runs/signoff.csv`` byte for byte. No ``make signoff`` ran from an
  empty folder in one piece.
- ``make eco-fails`` and the spare trial were not run on this layout.
- The sign-off's DRC read 62 of the die's 308 windows.
