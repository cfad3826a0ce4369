Run 26: release 1.2 sign-off from a clean clone
================================================

Commit ``8cb0efe`` was cloned into an empty folder whose ``build/`` is a plain folder
(not a link), and ``make signoff`` ran once from start to end, at 8 threads for the flow
and ``-j 8`` for the sign-off command, with nothing changed in the clone while it ran.
It started at 11:47 and ended at 14:45 (178 minutes), exit 0. ``signoff run
signoff/eco/mld.toml --release`` then ran on the same build (run 26r, below).

``make signoff``
----------------

- Base stages, synthesis to ``final.odb``: 11:47 to 13:10 (83 minutes). The base check
  read::

      base_check: committed 73ece4d6bcd8496a4d1c9e0b0dd982d0 (eco/base_final.md5)
      base_check: built     73ece4d6bcd8496a4d1c9e0b0dd982d0 (build/mld/final.odb)
      base_check: PASS build/mld/final.odb has the committed sum

  This is release 1.1's final database (run 21, the rebuild of ``cdadb7e``, run 24),
  rebuilt from the files of the release 1.2 commit. ``git diff 62876ea 8cb0efe`` over
  ``rtl/``, ``design.json``, ``flow/constraints/``, ``flow/config.mk``,
  ``flow/backend.mk``, ``flow/finish.mk``, ``flow/views.mk`` and ``flow/scripts/``
  shows only ``spare_eco.tcl`` (the spare change stage) and ``picture.py``, which no
  base stage runs, and the ``Makefile`` changes only in its CI targets and in including
  ``flow/eco.mk``; so release 1.1's base inputs are those of its commit, and they built
  release 1.1's sum here. ``62876ea`` itself was not cloned and built again in this run.
- The change stage (``eco/saturated.tcl``): 0 router markers, 58 nets routed again (22
  new, 36 tapped, tied or rewired), 22 spare cells used; ``frozen`` counts 62 nets
  rerouted (below, Nets changed besides the touched ones); its
  ``final.odb`` has the MD5 sum ``c4ff30ecd3d2d7fd040dfdf6cece95c2``, done at 13:37.
- Views of the change, 13:37 to 13:47: the five committed views in ``views/eco/``
  equalled the built ones byte for byte (``rebuilt`` 5 of 5).
- ``signoff run signoff/eco/mld.toml --out build/signoff-eco -j 8 --record``: ``SIGNOFF
  PASS mld: 30 passed; not applicable: lock, antenna, levels, record``
  (``r26_signoff_excerpt.txt``). ``lock`` was not applicable because, in the folder
  where this run was made, the sign-off command found no lock to compare the project's
  limits with; run 26r below compared it. ``frozen`` 11 of 11, ``equiv`` 6 of 6,
  ``rtl`` 7 of 7, ``faults`` 4 of 4, ``electrical`` 19 of 19, ``slack`` 36 of 36.
- The figures it wrote into ``runs/signoff.csv`` are byte for byte those of run 25 (the
  working build's sign-off of the same change), so the committed file stands as run
  26's.
- Project checks (``build/signoff-eco-steps/summary.txt``), every one PASS: base check;
  tapped nets (12 of 12 carry their functions, and a change file with a wrong net
  fails); bound invariants on the changed RTL, 12 of 12; scan shift, 8 chains (1,279,
  1,280 four times, 1,281 twice, 86 in ``pclk``), 9,047 flip-flops, 0 mismatches, 66
  spare flip-flops off the chains; reset-X on the changed netlist; clock report at SS
  and FF (9,040 sinks: 8,961 registers with the two new flip-flops, 70 clock gates, 9
  macro clock pins); loop +14.3 ps (estimate); spares; new paths, 16 figures from 4
  sessions; DRC windows; tapped nets' paths, 20 nets compared; views equal to the
  sign-off and the abstract over the outline.
- ``make eco-picture`` gave ``runs/layout_1.2.png`` byte for byte.

Figures (the same as run 25's in every digit printed):

.. list-table::
   :header-rows: 1

   * - figure
     - run 26
   * - setup at SS, ``func`` (worst of the block)
     - +10.389 ps, ``u_resample.mac_tap[2]_reg`` to ``u_resample.issue_sum[1][21]_reg``
   * - hold, worst over both modes
     - +9.327 ps at FF
   * - new paths, setup
     - +22.9 ps (``func`` SS, into ``SATURATED``); +408.5 ps ``func`` FF
   * - new paths, hold
     - +39.1 ps (``func`` and ``shift`` FF, the scan input of ``IRQ_ENABLE[4]``); +90.7 ps at SS
   * - insertion delay, ``clk``
     - 271.6 ps at SS, 185.8 ps at FF
   * - skew, ``clk``, macros included
     - 71.2 ps at SS, 48.7 ps at FF
   * - stream port registers from the mean arrival
     - -27.0 to +12.1 ps at SS, -17.5 to +8.4 ps at FF
   * - SLVT share
     - 3.7% (2,542 of 68,531 standard cells)
   * - spares left
     - 490 free gates, 66 free flip-flops in 34 groups, reach 25.9 um
   * - accumulate loop at SS
     - +14.3 ps (estimate)

DRC windows: the sign-off's DRC read 62 of the die's 308 windows; 36 of the 58 nets that
the change routed again have a wire box that overlaps one of them. The other 22 lie in
no window read: ``_039052_``, ``_039263_``, ``_039267_``,
``clknet_leaf_6_clock_free_7_out``, ``eco_clear``, ``eco_enable_d``,
``eco_enable_mux``, ``eco_event``, ``eco_high_n``, ``eco_hold``, ``eco_input_event_n``,
``eco_irq_term``, ``eco_negative_n``, ``eco_saturated_d``, ``net7886``, ``net9327``,
``spare_g10_hi``, ``spare_g10_lo``, ``spare_g15_hi``, ``spare_g15_lo``,
``spare_g20_hi``, ``spare_g20_lo``. The sign-off's DRC did not read their metal; the
router's own markers (0) are the only check there. (``make eco-drc-windows`` prints the
list in an order that changes from run to run; the list above is sorted.)

Nets changed besides the touched ones
-------------------------------------

``frozen`` counts 62 nets rerouted where the stage routed 58 again. A comparison of the
NETS sections of the two DEF files that ``frozen`` wrote (its start and final layouts,
in ``build/signoff-eco-release/frozen``; a one-off script, not a target) finds the four
others, none of which the stage touched:

.. list-table::
   :header-rows: 1

   * - net
     - change
     - place (um)
   * - ``net5330``
     - 22 segments and vias removed, 20 added, on M2 to M5
     - 162.6 to 165.5, 90.1 to 90.4, beside group 20
   * - ``net7851``
     - 11 removed, 11 added, on M2 to M5
     - 189.3 to 190.5, 69.0 to 69.4, inside group 10
   * - ``u_resample.position_rows[7]``
     - 36 removed, 9 added, on M2 to M4
     - 162.7 to 173.2, 90.3 to 90.6, beside group 20
   * - ``_057064_``
     - one M3 patch added, the rest the same shapes in another order
     - 183.5, 55.2

The detailed router, repairing its own markers around the new wires, ripped up and
rerouted short stretches of these neighbours; the stage's "the rest keep their wires"
does not hold for them. What that leaves unchecked:

- The stage's own layer check reads only the touched nets. These four changed on M5 and
  below, and ``frozen`` held M6 to M9 and V5 to V8, so no held mask moved.
- Their timing is in the sign-off's slack check, which passed; ``make eco-taps`` does
  not list them.
- ``scripts/drc_windows.py`` at ``8cb0efe`` takes its nets from the stage's log, so in
  run 26 it did not list them. Given the three rerouted nets by hand, it found that
  their whole wire boxes overlap windows 6, 7, 20 and 29, but none of those windows
  contains the changed stretches above (windows 6 and 20 end at y = 88.9 um, window 29
  at 79.0 um, window 7 starts at x = 187.7 um and y = 88.9 um).

After run 26, ``make eco-drc-windows`` also reads the base's DEF, finds every net whose
wires differ from the base's besides those that the stage routed, and compares the box of
its changed shapes alone with the windows. On run 26's build it reads::

    drc_windows: _057064_ reworked by the router, changed shapes (183.5 55.2) (183.5 55.2) windows window1
    drc_windows: net5330 reworked by the router, changed shapes (162.6 89.6) (165.5 91.0) windows none
    drc_windows: net7851 reworked by the router, changed shapes (189.3 69.0) (190.5 72.7) windows none
    drc_windows: u_resample.position_rows[7] reworked by the router, changed shapes (162.8 90.1) (173.3 90.6) windows none
    drc_windows: 4 nets reworked by the router besides the routed ones; 1 have changed shapes that overlap a window; not read by the DRC: net5330 net7851 u_resample.position_rows[7]

The same four nets as the comparison of ``frozen``'s DEF files: the sign-off's DRC read
the M3 patch of ``_057064_`` (window 1) and none of the new metal of the other three.
It also prints the routed nets sorted, where the stage's log names them in an order that
changes from run to run.

Run 26r: ``--release``
----------------------

The clone, its build and its ``runs/signoff.csv`` unchanged, was moved to a folder where
the sign-off command finds the lock, and ``signoff run signoff/eco/mld.toml --release
--out build/signoff-eco-release -j 8`` ran from 14:47 to 15:34 (47 minutes):
``SIGNOFF PASS mld: 32 passed; not applicable: antenna, levels``
(``r26_signoff_excerpt.txt``). ``lock`` 2 of 2 (the project's limits equal the locked
ones), ``rebuilt`` 5 of 5 against ``views/eco/``, ``record`` 18 of 18 against the
``runs/signoff.csv`` that run 26's ``make signoff`` wrote, ``faults`` 4 of 4 on the
changed sources and layout, ``frozen`` 11 of 11, ``equiv`` 6 of 6, ``rtl`` 7 of 7
(694 of 28,479 points on 20,000 random cycles, as in run 25). The clone's working tree
was clean after both runs (``git status``).

Release 1.1 from its own commit (run 27)
----------------------------------------

A clean clone of ``62876ea`` ran ``make final`` (synthesis to the final database, 8
threads) from 15:37 to 17:29, beside the CI rehearsal below for its first 25 minutes.
Its ``final.odb`` has the MD5 sum ``73ece4d6bcd8496a4d1c9e0b0dd982d0``, the same sum as release 1.1's committed sum and run 26's base.

CI
--

A clean clone of ``fd469ff`` (the record of run 26 and the two new planted APB faults)
ran ``.ci/run`` with an empty home: it passed in 23 minutes 2 seconds, beside an 8-thread
build of ``62876ea``. ``make invariants-fails`` caught all eight mutants and all five
faults of the bench's APB master, the new ``ready_stretched`` and ``address_changed``
among them.
