mld integration notes
=====================

``mld`` is a flat hard block of 217.296 um by 138.24 um. The chip places two
instances, one per polarization, each fed by its own azimuth compressor on its west
side and feeding the output formatter across a channel on its east side. Ports,
registers and their behaviour are specified in ``doc/interface.rst``. The figures
below are those of run 31, the sign-off of release 1.4 (``runs/r30_r31_clock_slew.rst``).

Changes since release 1.1
-------------------------

Ports, pins, outline, clocks and timing budgets are those of release 1.1. Release 1.2
changed the register interface, and release 1.3 mends four faults of release 1.2 in a
new layout of the same outline. Release 1.4 is release 1.3's RTL in a new layout of the
same outline and pins, whose clock trunk has one more repeater (7.7 ps more insertion
delay at SS); its timing models and constraint views are new, its abstract is
unchanged.

- ``ID`` reads 0x4D4C4402 in releases 1.2, 1.3 and 1.4 (1.1: 0x4D4C4401). Software that
  needs ``SATURATED`` checks it. The ID does not tell 1.4 or 1.3 from 1.2.
- ``STATUS[4]`` is ``SATURATED``, read and write 1 to clear: a tap of a swath saturated
  at the resampler's input, or the output clamp took a pixel (``doc/interface.rst``,
  Saturation status). On 1.1 the bit reads 0 and a write to it does nothing.
- ``IRQ_ENABLE[4]`` enables ``SATURATED`` onto ``irq``; on 1.1 it reads 0.
- Drivers that write all ones to ``STATUS`` to clear it, or to ``IRQ_ENABLE``, also clear
  and enable ``SATURATED``.
- Since 1.3, a ``CTRL.START`` whose last ground line's step would pass 2^31 - 1, or
  whose last position would, is refused (``doc/interface.rst``, Swath control). Such a
  swath ran on 1.2 with a wrapped position and wrong pixels. The ``CTRL`` write that
  starts a swath completes about 15 ``clk`` cycles later than on 1.2.
- Since 1.3, a coefficient access or a ``CTRL.START`` that the register block sampled
  before a core reset is completed as ``doc/interface.rst`` (Core reset) describes, so
  software that resets the core while accessing the registers keeps its coefficients.

Placement
---------

The Doppler input is on the west edge, the pixel output on the east edge, and the
APB, interrupt, reset, scan and clock pins on the south edge, with ``clk`` 4.14 um
from the southwest corner. The north edge has no pins. Only the orientation ``N``
(R0) keeps all of these sides:

.. list-table::
   :header-rows: 1

   * - orientation
     - Doppler input
     - pixel output
     - APB and ``clk``
   * - ``N``
     - west
     - east
     - south, ``clk`` at the southwest corner
   * - ``FS`` (mirrored about the x axis)
     - west
     - east
     - north, ``clk`` at the northwest corner
   * - ``FN`` (mirrored about the y axis)
     - east
     - west
     - south, ``clk`` at the southeast corner
   * - ``S`` (rotated by 180 degrees)
     - east
     - west
     - north, ``clk`` at the northeast corner

The rotations by 90 degrees put the stream pins on the north and south edges. The
second instance is therefore placed in ``N`` as well, translated from the first and
not mirrored, for example stacked north of it with the west edges aligned. Its pins
keep the offsets of the table below, and the chip's clock spine needs a drop at the
southwest corner of each instance.

The abstract obstructs M1 to M9 over the outline, so the chip routes no signal across
the block. The supply pins are the block's M9 straps.

Pins
----

.. include:: integration_pins.rst

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - pin
     - note
   * - ``clk``
     - 1.125 GHz
     - south edge, west end
     - driven from the chip's clock spine, modelled as ``BUFx8_ASAP7_75t_L``
   * - ``pclk``
     - 100 MHz
     - south edge
     - asynchronous to ``clk``

The insertion delay of ``clk`` from the pin to the block's sinks is limited to
350 ps and its skew to 80 ps, so that the block balances with the azimuth compressor
and the output formatter. Measured with ``make clock-report`` on the final database
and the sign-off extraction of run 31, release 1.4 (late arrival with the 5% derate,
over 9,035 registers and the 9 macro clock pins):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay
     - skew
   * - SS
     - 287.8 ps
     - 72.1 ps
   * - FF
     - 195.2 ps
     - 49.3 ps

Both resets are synchronous and active low, so both clocks must run while a reset is
asserted. At power-up ``presetn`` must be asserted before or together with ``rst_n``
and held for at least two ``pclk`` cycles, because the ``clk``-side responder of the
register interface is outside ``rst_n`` and takes its state from the APB side. The
window table and the coefficient macro are not reset, so software loads them after
power-up before the first ``CTRL.START``.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - input and output delay
     - drive and load
   * - ``s_axis_*``
     - west
     - 356 ps in ``clk``
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``m_axis_*``
     - east
     - 444 ps in ``clk``
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - APB ports and ``irq``
     - south
     - 5 ns in ``pclk``
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 444 ps in functional mode, 5 ns in shift mode
     - ``BUFx2_ASAP7_75t_R``, 10 fF

In the handed-off constraints every budget is counted from the clock pin of one named
register, the one nearest the mean arrival at both SS and FF (``-reference_pin``).
In run 31 they are ``u_ifft.g_stage[0].u_stage.line_real[3][10]_reg`` for ``clk`` and
``u_apb.req_addr[4]_reg`` for ``pclk``. The constraints therefore
hold for the block's netlist and parasitics as handed off, and must be written again
by ``make views`` after any change of the layout.

Test
----

``scan_en`` is the shift enable of eight chains and the test enable of every clock
gate. The chip must hold it at 0 in functional mode, by case analysis in its
functional constraints as well, because the timing models keep its arcs for the shift
mode. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and both clocks shift at
100 MHz.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - data at ``scan_out``
   * - 0 and 3
     - ``clk``
     - 1,290 each
     - as shifted in
   * - 1, 2, 4, 5 and 6
     - ``clk``
     - 1,291 each
     - inverted
   * - 7
     - ``pclk``
     - 86
     - as shifted in

Every flip-flop is an ``SDFH``, whose output is inverted, so a chain inverts the
shifted data once for every flip-flop on it. In shift mode ``scan_en`` is timed against
both clocks, and the block repairs hold on its paths to the ``clk`` registers for an
enable that changes on a ``pclk`` edge.

Power
-----

On the sustained workload at TT the block draws 77.6 mW, of which 36.5 mW are in the
SRAM macros, 12.2 mW in the clock network and 1.2 mW are leakage. The macro share rests
on the macros' Liberty and the power stated for them (1.6 mW a corner-turn bank and
0.8 mW each other macro), so the figure is an estimate. Two instances draw about
155 mW.

The block's supplies are ``VDD`` and ``VSS`` on M9 straps at a pitch of 10.8 um. The
static drop limit of 3% of the supply is shared out as 2.5% for the block and 0.5% for
the chip's grid. The block's analysis assumes the chip's bumps every 50 um in both
directions on a grid centred on the die, with the ``VDD`` and ``VSS`` columns 25 um
apart (``VDD`` columns at x = 46.1, 96.1, 146.1 and 196.1 um, ``VSS`` columns at
x = 21.1, 71.1, 121.1 and 171.1 um, rows at y = 19.12, 69.12 and 119.12 um), which gives
12 bumps a rail. Each rail is fed at three points on every strap of that rail under
each of its 16 um pads, 54 points a rail. ``scripts/bump_sources.py`` writes these
points from the grid's DEF into ``signoff/mld.sources.toml``. On this grid the static
drop is 2.29% on ``VDD`` and 1.65% on ``VSS``, an estimate for the reason above. A bump
array that falls otherwise changes the drop, and the chip must then analyse it with
its own bumps.

Hand-off views
--------------

``make views`` writes the views into ``build/mld/views`` from the final database, and
``make views-commit`` copies the small ones into ``views/``. Every sign-off compares the
committed views with the ones it built (``[[rebuilt]]`` in ``signoff/mld.toml``).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``mld.gds``
     - cells as instances, the SRAM macros empty (the kit has no layout for them)
   * - abstract
     - ``mld.lef``, committed
     - pins on M4 and M5, supplies on the M9 straps, M1 to M9 obstructed
   * - timing
     - ``mld_SS.lib``, ``mld_FF.lib``, committed
     - one corner per file, written with the clock ports driven ideally and without
       derates, so that the chip applies its own. ``VDD`` and ``VSS`` are ``pg_pin``
       on the kit's supply voltage of the corner (0.63 V at SS, 0.77 V at FF).
   * - netlist
     - ``mld.v``
     - without fill and tap cells, no supply ports
   * - parasitics
     - ``mld.spef``
     - one extraction serves both corners, since the kit has one set of rules
   * - constraints
     - ``mld_func.sdc``, ``mld_shift.sdc``, committed
     - the block's own, with every written reason, sourcing no file

``make views-check`` fails on a missing or empty view, on constraints that source a
file, and on a fast model that is no faster than the slow one. ``make views-read``
reads the views as a chip would, in a fresh OpenSTA session for each corner with the
kit's Liberty, the netlist, the parasitics and ``mld_func.sdc`` alone, and holds the
worst slack to the sign-off's within 1 ps. It also reads the abstract with the kit's
technology LEF, checks its pins, directions and bus widths against both timing models,
checks that obstructions and pins cover the whole outline on M1 to M9, and checks that
both models declare ``VDD`` and ``VSS`` as supply pins on the voltage of the kit's
libraries of their corner. On run 31's database:

.. list-table::
   :header-rows: 1

   * - figure
     - views read by OpenSTA
     - sign-off
   * - worst setup slack, ``func``, SS
     - 5.897 ps
     - 5.897 ps
   * - worst hold slack, ``func``, FF
     - 8.156 ps
     - 8.156 ps

The two reads agree to within 0.001 ps, because the handed-off parasitics are the same
extraction as the sign-off's and both worst paths lie inside the block: setup between
registers, hold from a register into corner-turn bank 1's address pin, so the hold
figure rests on the SRAM's typical-only view and is an estimate. The reference
registers of the handed-off constraints may differ from those the sign-off chooses at
each corner, but both lie next to the mean arrival (the handed-off ones within 0.1 ps of
it in run 19, the last run that measured it), so paths from and to the ports would move
by no more than that.

Before the chip's clock tree is built, load one corner at a time or propagate the
clocks, because OpenSTA subtracts the models' internal clock latency of the last
corner read from ideal clocks.

Spare cells
-----------

The block holds 34 groups of spare cells for metal-only changes, named
``spare_gNN_*`` (``doc/spec.rst``, Spare cells). They are in the netlist, the GDS and
the parasitics, with every input tied to a tie cell of their group and every output
open, and they have no function. The spare flip-flops take no clock and stand outside
the scan chains. A change on the chip's side of the block needs none of them.

Known weaknesses
----------------

- The SRAM macros have typical-only timing views and stated power, so paths through
  them, the accumulate loop, the timing models' macro arcs, power and IR drop are
  estimates.
- The APB responder takes an access in its setup phase and does not read ``penable``.
- The IR analysis rests on the assumed bump grid above.
- The sign-off DRC covered 62 of the die's 308 windows.
