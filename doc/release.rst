mld releases
============

Release 1.4
-----------

Release 1.4 of ``mld`` is commit ``01ca3eb``: release 1.3's RTL in a new layout of the
same outline, whose clock trunk has a repeater on the wire from the clock pin to the
centre. Run 31 built it on the working build from the stage inputs of ``55512f2``, and
``make signoff`` on that build at ``55512f2`` rebuilt no stage and ended ``SIGNOFF PASS
mld: 30 passed; not applicable: frozen, antenna, levels, record``, with the lock
compared and every project check passing. ``01ca3eb`` commits the figures it recorded,
and ``signoff run signoff/mld.toml --release`` on the same build at ``01ca3eb`` ended
``SIGNOFF PASS mld: 31 passed; not applicable: frozen, antenna, levels``, with record
18 of 18 (``runs/r30_r31_clock_slew.rst``).

The change
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - fault of release 1.3
     - release 1.4
     - check
   * - ``clock_trunk/A`` reads 61.3 ps of slew at SS in both modes (58.7 ps at FF), over
       the SDCs' 60 ps clock-path limit (``mld:electrical:slew/func/SS`` and
       ``mld:electrical:slew/shift/SS``): the root buffer at the clock pin drove the
       145 um to the centre buffer alone. The sign-off command passed it.
     - A repeater every 100 um on that wire (``CLOCK_TRUNK_SPACING``); the pin reads
       24.1 ps at SS, and the worst of the 10,986 clock-path pins 57.5 ps.
     - ``make clock-report`` fails on any input pin of the ``clk`` and ``pclk``
       networks over 60 ps on the sign-off's extraction; on release 1.3's layout
       (run 30) it fails at ``clock_trunk/A``.

The RTL, the bench and the identifier (0x4D4C4402) are release 1.3's.

Layout
~~~~~~

A new layout of the same outline and pins, with one clock buffer more: the tree and the
stages after it ran again from release 1.3's placed database, which is unchanged. The abstract
``views/mld.lef`` is byte for byte release 1.3's; the timing models and constraint
views are new. The tree stage placed its buffers and legalized the cells again, so no
mask was assumed to be release 1.3's, and none was compared with it.

Figures of run 31
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - run 31 (1.4)
     - run 29 (1.3)
   * - core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty
     - 1.125 GHz
     - met, worst setup +5.9 ps
     - +3.8 ps
   * - hold at FF, SS and TT, 10 ps uncertainty
     - not negative
     - +8.2 ps worst over both modes, into an SRAM's address pin (estimate)
     - +9.7 ps
   * - clock-path slew, every pin of ``clk`` and ``pclk``
     - at most 60 ps
     - 57.5 ps at SS, 55.6 ps at FF
     - 61.3 ps at SS (missed)
   * - insertion delay of ``clk``
     - at most 350 ps
     - 287.8 ps at SS, 195.2 ps at FF
     - 280.1 and 192.6 ps
   * - skew of ``clk``, macros included
     - at most 80 ps
     - 72.1 ps at SS, 49.3 ps at FF
     - 73.4 and 50.6 ps
   * - stream port registers from the mean arrival
     - 30 ps
     - -18.9 to +12.3 ps at SS
     - -18.8 to +12.3 ps
   * - accumulate loop setup at SS
     - not negative
     - +14.8 ps (estimate)
     - +15.4 ps
   * - SLVT share
     - at most 35%
     - 3.9%
     - 3.8%
   * - static IR drop
     - at most 3% a rail
     - 2.29% ``VDD``, 1.64% ``VSS`` (estimate)
     - 2.29% and 1.65%
   * - spare cell reach
     - at most 30 um
     - 25.9 um, 34 groups, 510 free gates and 68 free flip-flops
     - 25.9 um
   * - DRC, LVS
     - no class of error beyond a stock block's
     - pass
     - pass

Known limits of this release: the sign-off's DRC read 62 of the die's 308 windows; the
SRAM-based figures are estimates; ``make eco-fails`` and the spare trial were not run
on this layout; no clean clone rebuilt its final database; the worst clock-path pin is
2.5 ps under the limit at SS.

Release 1.3
-----------

Release 1.3 of ``mld`` is commit ``d8e6ad4``. It mends four RTL faults of release 1.2
and is laid out in a full run within the frozen outline. Run 29 built its layout on the
working build from the stage inputs of ``4d62803`` (a clean clone of that commit built
the same final database, MD5 ``77bb7defe498e7d93baf0e537b7b88da``), and ``make
signoff`` on that build at ``cae4ccb``, whose stage inputs are the same, ended ``SIGNOFF
PASS mld: 30 passed; not applicable: frozen, antenna, levels, record``, with the lock
compared and every project check passing. ``d8e6ad4`` commits the figures it recorded,
and ``signoff run signoff/mld.toml --release`` on the same build at ``d8e6ad4`` ended
``SIGNOFF PASS mld: 31 passed; not applicable: frozen, antenna, levels``, with record
18 of 18 (``runs/r28_r29_release13.rst``).

The change
~~~~~~~~~~

Each fault has a bench test that fails on release 1.2 and passes on release 1.3.

.. list-table::
   :header-rows: 1

   * - fault of release 1.2
     - release 1.3
     - test
   * - A core reset just after the responder samples a ``COEF_HI`` write or a
       coefficient read loses the write, or returns 0, without ``pslverr``.
     - The coefficient port's request and read return run through the reset, and the
       responder waits for the read data.
     - ``coef_reset``
   * - A core reset during a ``CTRL.START``'s check lets its decision act after the
       reset: ``REFUSED`` set, or a swath on the reset values that nobody started.
     - A reset during the check cancels the decision.
     - ``start_reset``
   * - A position or step that wraps at 32 bits passes the check, and the taps return to
       window slots already reused.
     - The check also refuses a last step above 2^31 - 1 or a last position above
       2^31 - 1, formed exactly, so no ``p(n)`` or ``s(n)`` wraps. The ``CTRL`` write
       that starts a swath completes about 15 ``clk`` cycles later.
     - ``position_wrap``
   * - The assertion ``read_written_back`` fails after a one-cycle ``rst_n``.
     - The assertion checks ``rst_n`` at the edge of the read it looks back to.
     - ``short_reset``

``doc/interface.rst`` (Core reset, Register access, Swath control) and ``doc/spec.rst``
(Ground-range resampler, Resets) state the refusal rule and the reset outcomes as built.
The RTL is ``rtl/`` itself: release 1.2's patches were taken into it, and the
metal-only change's stage and configuration left the repository (its commit keeps
them). The identifier stays 0x4D4C4402.

Layout
~~~~~~

A new layout of the same outline (die 217.296 x 138.24 um) and the same pins; the
abstract ``views/mld.lef`` is release 1.1's byte for byte, and the timing models and
constraint views are new. No mask is shared with release 1.2.

Figures of run 29
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - run 29 (1.3)
     - run 26 (1.2)
   * - core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty
     - 1.125 GHz
     - met, worst setup +3.8 ps
     - +10.4 ps
   * - hold at FF, SS and TT, 10 ps uncertainty
     - not negative
     - +9.7 ps worst over both modes
     - +9.3 ps
   * - sustained line rate
     - at most 272 cycles a line
     - 256
     - 256
   * - insertion delay of ``clk``
     - at most 350 ps
     - 280.1 ps at SS, 192.6 ps at FF
     - 271.6 and 185.8 ps
   * - skew of ``clk``, macros included
     - at most 80 ps
     - 73.4 ps at SS, 50.6 ps at FF
     - 71.2 and 48.7 ps
   * - stream port registers from the mean arrival
     - 30 ps
     - -18.8 to +12.3 ps at SS
     - -27.0 to +12.1 ps
   * - accumulate loop setup at SS
     - not negative
     - +15.4 ps (estimate)
     - +14.3 ps
   * - SLVT share
     - at most 35%
     - 3.8%
     - 3.7%
   * - static IR drop
     - at most 3% a rail
     - 2.29% ``VDD``, 1.65% ``VSS`` (estimate)
     - 1.92%
   * - spare cell reach
     - at most 30 um
     - 25.9 um, 34 groups, 510 free gates and 68 free flip-flops
     - 25.9 um
   * - DRC, LVS
     - no class of error beyond a stock block's
     - pass
     - pass

Known limits of this release: the sign-off's DRC read 62 of the die's 308 windows; the
SRAM-based figures are estimates; ``make eco-fails`` and the spare trial were not run
on this layout. Its layout misses the SDCs' 60 ps clock-path slew limit at one pin,
``clock_trunk/A``, 61.3 ps at SS in both modes (``mld:electrical:slew/func/SS`` and
``mld:electrical:slew/shift/SS``), which the sign-off command passed; release 1.4
mends it (``runs/r30_r31_clock_slew.rst``, run 30).

Release 1.2
-----------

Release 1.2 of ``mld`` is commit ``8cb0efe``. It adds ``STATUS.SATURATED``,
``IRQ_ENABLE[4]`` and the identifier 0x4D4C4402 by a metal-only change on release 1.1's
layout. Run 26 cloned that commit into an empty folder and ran ``make signoff`` once
without interruption (178 minutes, 8 threads): the base stages rebuilt release 1.1's
final database with its MD5 sum ``73ece4d6bcd8496a4d1c9e0b0dd982d0``, the change was
made on it, and ``signoff run signoff/eco/mld.toml`` ended ``SIGNOFF PASS mld: 30
passed; not applicable: lock, antenna, levels, record``, with every project check
passing on the changed layout. ``lock`` was not applicable because the sign-off command
found no lock to compare in the folder of that run; ``signoff run signoff/eco/mld.toml
--release`` on the same build, moved unchanged to a folder where it found one, ended
``SIGNOFF PASS mld: 32 passed; not applicable: antenna, levels``
(``runs/r26_release.rst``). Run 25 had signed the same change off at ``762ca83`` on the
working build; run 26's figures equal its figures in every digit.
Release 1.1's base inputs are those of ``62876ea``, so the base check of run 26 also
shows release 1.1 building from the files of its commit to its sum.
The folder ``release-1.2-eco/`` holds the change's patches, change file, stage,
scripts, sign-off configuration and planted faults, each under its path of commit
``6ad6b7e``, the commit at which they run (of them, ``flow/eco.mk`` and
``scripts/drc_windows.py`` gained the DRC window comparison after ``8cb0efe``).

The change
~~~~~~~~~~

- ``SATURATED`` (``STATUS[4]``, write 1 to clear) is set when a tap of the running swath
  saturates at the resampler's input or the output clamp takes a pixel, in either lane;
  ``IRQ_ENABLE[4]`` puts it on ``irq``; ``ID`` reads 0x4D4C4402 (``doc/interface.rst``,
  Saturation status; ``doc/spec.rst``, Saturation status).
- RTL and bench: ``eco/rtl.patch`` and ``eco/bench.patch``, applied by ``make eco-src``
  to a copy of ``rtl/`` and ``tb/``, which stay as release 1.1 has them.
- Layout: ``eco/saturated.tcl`` through ``make eco-final`` on release 1.1's final
  database, after ``make base-check`` finds its MD5 sum. No cell is added, removed,
  moved or resized; the change connects spare cells, and moves the data inputs of
  ``irq_level`` and of read data bits 0, 1 and 4 to new nets.
- Sign-off configuration: ``signoff/eco/mld.toml``, with the locked limits, the changed
  RTL, its synthesized netlist for ``equiv``, ``[frozen]`` against the base's final
  database (base layers, pins and outline kept; M6 to M9 and V5 to V8 held) and faults
  on the changed sources and layout. ``signoff/mld.toml`` still signs off release 1.1
  (``make signoff-base``).

Spares used and left
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - place (um)
     - cells used
     - serve
   * - 10
     - 189.4, 69.3
     - 2 ``SDFHx1``, 2 ``AO22x1``, ``AOI22x1``, ``OAI22x1``, ``OA22x2``, 2 ``NAND2x1``,
       2 ``NOR2x1``, ``INVx2``, ``XNOR2x2``
     - ``SATURATED`` and its enable, the input saturation term, the clear, the core
       reset, the identifier's address, the read-back term of bit 4
   * - 13
     - 163.8, 46.7
     - ``OA22x2``, ``AO22x1``
     - read data bit 4
   * - 15
     - 214.1, 47.8
     - 2 ``AO22x1``, ``NOR2x1``
     - the output clamp of both lanes, qualified by ``total_valid``
   * - 20
     - 161.4, 90.6
     - 2 ``AO22x1``, ``OA22x2``, ``NOR2x1``
     - ``irq_level``, read data bits 0 and 1

22 cells of 646: two flip-flops and 20 gates, and the ties of the four groups. Left: 490
free gates and 66 free flip-flops in 34 groups, reach 25.9 um; group 10 keeps its two
buffers, an inverter and its XOR.

Masks
~~~~~

The change's nets are routed on M1 to M5 with vias V1 to V4, so those masks change.
M6 to M9, V5 to V8 and every base layer (wells, diffusion, poly, the cells' own layers,
fill) are release 1.1's, as ``frozen`` holds.

Figures of run 26
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - run 26 (1.2)
     - run 21 (1.1)
   * - core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty
     - 1.125 GHz
     - met, worst setup +10.4 ps; the new paths +22.9 ps
     - +11.9 ps
   * - hold at FF, SS and TT, 10 ps uncertainty
     - not negative
     - +9.3 ps worst over both modes; the new paths +39.1 ps
     - +9.5 ps
   * - sustained line rate
     - at most 272 cycles a line
     - 256
     - 256
   * - insertion delay of ``clk``
     - at most 350 ps
     - 271.6 ps at SS, 185.8 ps at FF
     - 271.6 and 185.8 ps
   * - skew of ``clk``, macros included
     - at most 80 ps
     - 71.2 ps at SS, 48.7 ps at FF
     - 71.2 and 48.7 ps
   * - stream port registers from the mean arrival
     - 30 ps
     - -27.0 to +12.1 ps at SS
     - -27.0 to +12.0 ps
   * - accumulate loop setup at SS
     - not negative
     - +14.3 ps (estimate)
     - +14.3 ps
   * - SLVT share
     - at most 35%
     - 3.7%
     - 3.7%
   * - static IR drop
     - at most 3% a rail
     - 1.92% (estimate)
     - 1.92% and 1.72%
   * - spare cell reach
     - at most 30 um
     - 25.9 um, 34 groups
     - 25.9 um
   * - DRC, LVS
     - no class of error beyond a stock block's
     - drc and lvs pass; 22 of the 58 changed nets, and the reworked stretches of three
       neighbours, lie outside the DRC's windows
     - pass

The worst path of the block, ``mac_tap[2]`` to ``issue_sum[1][21]``, moved from +11.9 to
+10.4 ps; none of its nets was touched, and the change's new nets pass through its area.
Base paths through the tapped nets moved by up to -79.3 ps (``granted_read``, to 253.3
ps). The block draws 76.7 mW on the workload at TT (estimate). Figures that rest on the
SRAMs' typical-only views are estimates.

Release 1.1
-----------

Release 1.1 of ``mld`` is commit ``62876ea``. Run 21 cloned that commit into an empty
folder and ran ``make signoff`` once, which rebuilt every stage from synthesis to the
hand-off views, ran the sign-off command with ``--record`` and then the project's own
checks. ``signoff run signoff/mld.toml --release`` followed on the same build. Both
ended ``SIGNOFF PASS``: 30 checks passed in the first and 31 in the release run, with
frozen, antenna and levels not applicable.
The run's record is ``runs/r21_release.rst`` and its figures are in ``runs/signoff.csv``.
The RTL is unchanged from release 1.0 (frozen at ``9aa8308``), and release 1.0 still
builds from its commit: a clean clone of ``d1b0558`` placed the block into a database
equal byte for byte to run 19's.

Changes from 1.0
~~~~~~~~~~~~~~~~

- 34 groups of spare cells, 646 cells with 68 flip-flops, placed and fixed in the
  placement stage within 30 um of every row point (``doc/spec.rst``, Spare cells).
  ``make spares`` reports them from the final database, and ``make spare-eco`` makes a
  metal-only change with them on a copy of it. A trial change connected a spare NAND
  gate and a spare flip-flop to existing nets and passed the ``frozen``, ``lvs`` and
  ``routing`` checks of its own configuration (``signoff/spare_trial/mld.toml``). That
  configuration passes as amended in ``51f34cc``, which holds the layers above the
  change; at ``62876ea`` it held the changed layers and fails ``frozen``. Neither
  ``make signoff`` nor ``--release`` reads it.
- The abstract obstructs the whole outline on M1 to M9, pins inside it, so the chip
  needs no blockage along the north edge.
- The timing models declare ``VDD`` and ``VSS`` as ``pg_pin`` on the kit's voltage of
  their corner, with a voltage map.
- ``make views-read`` checks both, and its failure demonstration covers an uncovered
  edge strip and a supply written as a signal pin.
- ``make invariants-fails`` sees every bound invariant and every APB assertion fire on
  a bad input, and ``make eco-fails`` sees the ECO stop on a planted router marker.
- The tree script finds a clock net's driver and loads in one procedure; the tree
  stage's database is unchanged by it.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - run 21 (1.1)
     - run 19 (1.0)
   * - core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty
     - 1.125 GHz
     - met, worst setup +11.9 ps
     - +11.7 ps
   * - hold at FF, SS and TT, 10 ps uncertainty
     - not negative
     - +9.5 ps worst over both modes
     - +7.7 ps
   * - sustained line rate
     - at most 272 cycles a line
     - 256
     - 256
   * - insertion delay of ``clk``
     - at most 350 ps
     - 271.6 ps at SS, 185.8 ps at FF
     - 273.7 and 188.1 ps
   * - skew of ``clk``, macros included
     - at most 80 ps
     - 71.2 ps at SS, 48.7 ps at FF
     - 71.9 and 49.7 ps
   * - stream port registers from the mean arrival
     - 30 ps
     - -27.0 to +12.0 ps at SS
     - -27.4 to +12.2 ps
   * - accumulate loop setup at SS
     - not negative
     - +14.3 ps (estimate)
     - +13.9 ps
   * - SLVT share
     - at most 35%
     - 3.7%
     - 3.8%
   * - static IR drop
     - at most 3% a rail
     - 1.92% ``VDD``, 1.72% ``VSS`` (estimate)
     - 1.92% and 1.72%
   * - spare cell reach
     - at most 30 um
     - 25.9 um, 34 groups
     - no spares
   * - DRC, LVS
     - no class of error beyond a stock block's
     - drc and lvs pass
     - pass

Every figure is at least as good as in release 1.0. The block draws 76.7 mW on the
sustained workload at TT (estimate), and its standard-cell area grew from 9,600.6 to
9,681.8 um2, of which the spares take 83.0 um2. Figures that rest on the SRAMs'
typical-only timing views and stated power are estimates.

Hand-off views
~~~~~~~~~~~~~~

The five small views were rebuilt by run 21 equal byte for byte to the committed ones.

.. list-table::
   :header-rows: 1

   * - view
     - size (bytes)
     - kept
   * - ``mld.lef``
     - 34,394
     - ``views/``
   * - ``mld_SS.lib``, ``mld_FF.lib``
     - 177,958 and 177,383
     - ``views/``
   * - ``mld_func.sdc``, ``mld_shift.sdc``
     - 6,606 and 4,984
     - ``views/``
   * - ``mld.v``
     - 8,596,686
     - built
   * - ``mld.spef``
     - 103,064,088
     - built
   * - ``mld.gds``
     - 105,674,876
     - built

Open
~~~~

What release 1.0 left open stands for 1.1 (below), except that the checks named in
its changes have now been seen to fail. The spare trial was a trial of the stage, not
a change: its database is not a release. ``make eco-fails`` takes 46 minutes and ran
once, outside ``make signoff``. The ECO's retry after a pin without an access point has
still not run on any database.

Release 1.0
-----------

Release 1.0 of ``mld`` is commit ``d1b0558``. Run 19 cloned that commit into an empty
folder and ran ``make signoff``, which rebuilt every stage from synthesis to the
hand-off views, ran the sign-off command with ``--record`` and then the project's own
checks. ``signoff run signoff/mld.toml --release`` followed on the same build. Both
ended ``SIGNOFF PASS``: 30 checks passed in the first and 31 in the release run, with
frozen, antenna and levels not applicable. The repository keeps no tags, so the
release is named by its commit. The run's record is ``runs/r19_release.rst`` and its
figures are in ``runs/signoff.csv``.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - run 19
   * - core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty
     - 1.125 GHz
     - met, worst setup +11.7 ps
   * - hold at FF, SS and TT, 10 ps uncertainty
     - not negative
     - +7.7 ps worst over both modes
   * - scan shift at 100 MHz
     - met
     - setup +635 ps, hold +7.7 ps; 8 chains shift with 0 mismatches
   * - sustained line rate
     - at most 272 cycles a line
     - 256
   * - insertion delay of ``clk``
     - at most 350 ps
     - 273.7 ps at SS, 188.1 ps at FF
   * - skew of ``clk``, macros included
     - at most 80 ps
     - 71.9 ps at SS, 49.7 ps at FF
   * - accumulate loop setup at SS
     - not negative
     - +13.9 ps (estimate)
   * - SLVT share
     - at most 35%
     - 3.8%
   * - static IR drop
     - at most 3% a rail
     - 1.92% ``VDD``, 1.72% ``VSS`` (estimate)
   * - signal and supply layers
     - M1 to M7, M8 and M9
     - met
   * - outline
     - 1.6 aspect, 54% at the start, frozen
     - 217.296 x 138.24 um die; 59.0% of the core after routing
   * - DRC, LVS
     - no class of error beyond a stock block's
     - drc and lvs pass

The block draws 76.7 mW on the sustained workload at TT (estimate), has 62,662 cells
after synthesis and 67,904 placed, and 9,600.6 um2 of standard-cell area.

Figures that rest on the SRAMs' typical-only timing views and stated power (paths
into and out of the macros, the accumulate loop, power and IR drop) are estimates.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views from the final database into ``build/mld/views``. The
small ones are committed in ``views/`` by ``make views-commit``, and every sign-off
compares them with the ones it built. GDS, netlist and SPEF are not committed.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - size (bytes)
     - kept
   * - ``mld.lef``
     - abstract: outline, pins, supply straps, obstructions
     - 34,409
     - ``views/``
   * - ``mld_SS.lib``, ``mld_FF.lib``
     - timing models at SS and FF, one session a corner
     - 176,283 and 175,723
     - ``views/``
   * - ``mld_func.sdc``, ``mld_shift.sdc``
     - mode constraints, port budgets counted from named registers, nothing sourced
     - 6,594 and 4,978
     - ``views/``
   * - ``mld.v``
     - final netlist
     - 8,537,701
     - built
   * - ``mld.spef``
     - extracted parasitics, one rule set for both corners
     - 102,800,848
     - built
   * - ``mld.gds``
     - layout, the SRAM macros as empty cells
     - 105,519,054
     - built

``doc/integration.rst`` says how the chip places the two instances and what it must
hold, and ``make views-read`` reads the views alone in a fresh OpenSTA as the chip
would.

Closed and open
~~~~~~~~~~~~~~~

Everything that the sign-off command judges passed, ``signoff/pending`` holds no row,
and the project's own checks passed on the same build. What the release leaves open:

- The SRAM macros have typical-only timing views, no layout in the kit, and stated
  power, so DRC and LVS take them as black boxes and the figures above that rest on
  them are estimates.
- The sign-off's DRC ran on its sample of the die's windows, not on every window.
- The ``rtl`` check rests on random simulation for the detector's multipliers, not
  on a proof.
- Four mutants of the sign-off's mutants check survive at the ports (README, Known
  weaknesses); three are caught by bound assertions that the sign-off does not run.
- The ECO stage routes only the nets it changes, but the router still runs pin access
  over the whole block and two passes over the die.
- No chip floorplan has placed the block yet.

Rebuilding
----------

On a machine with the tools that the README names::

   git clone <repository> mld
   cd mld
   git checkout 62876ea      # release 1.1; d1b0558 for release 1.0
   make signoff
   signoff run signoff/mld.toml --release --out build/signoff-release -j 8

``make signoff`` pins 8 threads for the flow and ``-j 8`` for the sign-off command;
at another thread count the detailed router takes other paths, and the committed views
then differ from the built ones.
