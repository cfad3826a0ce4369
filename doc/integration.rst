mld integration notes
=====================

``mld`` is a flat hard block. The chip places two copies, one per polarization, each
fed by its own azimuth compressor and feeding the output formatter across a channel.
Ports, registers and their behaviour are in ``doc/interface.rst``.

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

The block's insertion delay on ``clk`` is at most 350 ps, so that it balances with the
azimuth compressor and the output formatter. Both resets are synchronous and active
low. At power-up ``presetn`` must be asserted before or together with ``rst_n`` and held
for at least two ``pclk`` cycles, because the ``clk``-side responder of the register
interface is outside ``rst_n`` and takes its state from the APB side.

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

Test
----

``scan_en`` is the shift enable of eight chains and the test enable of every clock
gate, and must be 0 in functional mode. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``pclk``, both at
100 MHz in shift mode. Every flip-flop is an ``SDFH``, whose output is inverted, so a
chain inverts the shifted data once for every flip-flop on it.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on M9 straps at a pitch of 10.8 um. The
chip feeds them from bumps every 50 um, and the block's own static drop is held to
2.5% of the supply, leaving 0.5% of the 3% limit to the chip's grid. M8 and M9 carry
power only, and signals stay on M1 to M7.

In shift mode ``scan_en`` is timed against both clocks, and the block repairs hold on
its paths to the ``clk`` registers for an enable that changes on a ``pclk`` edge. The
IR analysis takes the chip's bumps on a grid centred on the block (``doc/spec.rst``,
Power grid). A bump array that falls otherwise changes the drop and must be analysed
at the chip level.

Hand-off views
--------------

``make views`` writes the views into ``build/mld/views`` from the final database.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``mld.gds``
     - cells as instances, the SRAM macros empty (the kit has no layout for them)
   * - abstract
     - ``mld.lef``
     - pins on M4 and M5, supplies on the M9 straps, M1 to M9 obstructed
   * - timing
     - ``mld_SS.lib``, ``mld_FF.lib``
     - one corner per file, written with the clock ports driven ideally and without
       derates, so that the chip applies its own
   * - netlist
     - ``mld.v``
     - without fill and tap cells, no supply ports
   * - parasitics
     - ``mld.spef``
     - one extraction serves both corners, since the kit has one set of rules
   * - constraints
     - ``mld_func.sdc``, ``mld_shift.sdc``
     - the block's own, read with ``clock_tree_built`` set to 1

The constraints source the sign-off tool's ``sdc.tcl`` for the mean register arrival
from which the port budgets count. Read at the chip level they count the budgets from
the block's registers as the chip's netlist places them. The timing models give
``scan_en`` an arc for the shift mode, so the chip must hold it at 0 by case analysis
in its functional mode. Before the chip's clock tree is built, load one corner at a
time or propagate the clocks, because OpenSTA subtracts the models' internal clock
latency of the last corner read from ideal clocks.
