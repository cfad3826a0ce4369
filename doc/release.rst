mld release 1.0
===============

Release 1.0 of ``mld`` is commit ``d1b0558``. Run 19 cloned that commit into an empty
folder and ran ``make signoff``, which rebuilt every stage from synthesis to the
hand-off views, ran the sign-off command with ``--record`` and then the project's own
checks. ``signoff run signoff/mld.toml --release`` followed on the same build. Both
ended ``SIGNOFF PASS``: 30 checks passed in the first and 31 in the release run, with
frozen, antenna and levels not applicable. The repository keeps no tags, so the
release is named by its commit. The run's record is ``runs/r19_release.rst`` and its
figures are in ``runs/signoff.csv``.

Figures
-------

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
--------------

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
---------------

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
   git checkout d1b0558
   make signoff
   signoff run signoff/mld.toml --release --out build/signoff-release -j 8

``make signoff`` pins 8 threads for the flow and ``-j 8`` for the sign-off command;
at another thread count the detailed router takes other paths, and the committed views
then differ from the built ones.
