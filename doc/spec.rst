mld specification
=================

``mld`` is one polarization slice of a spaceborne SAR image processor. It takes
the Doppler spectrum of each range bin from the azimuth compressor, forms four
looks, detects them, sums the looks in a corner-turn store, and resamples the
summed image from slant range to ground range. The SAR processor chip carries two
instances. The background for the look formation and the Taylor weighting is the
RASSP Benchmark 1 Technical Description (sections 1.3 and 2.1, and its appendix on
Taylor weights).

The block is implemented flat, as one level named ``mld``, in ASAP7 at 1.125 GHz on
the core clock ``clk``. The register interface runs on the APB clock ``pclk`` at
100 MHz, asynchronous to ``clk``. Ports, registers and what is seen at them are
given in ``doc/interface.rst``.

Data flow
---------

A swath is started by the ``CTRL.START`` register and consists of ``RANGE_LINES``
range lines in and ``GROUND_LINES`` ground lines out. A range line is one range
bin's Doppler spectrum of 256 complex bins. A ground line is 64 pixels, one for
each azimuth position.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work per range line
   * - input port
     - ``mld_stream_in``
     - skid buffer, 256 beats, TLAST check
   * - spectrum line buffer
     - ``mld_line_buffer``
     - writes 256 bins into one 256x32 macro while the other is read as four 64-bin sub-bands
   * - weighting
     - ``mld_weight``
     - I and Q times the 64-entry Taylor window, rounded to 18 bits
   * - look IFFT
     - ``mld_ifft``
     - 64-point radix-2 single-path delay feedback pipeline, 18-bit I/Q
   * - look reorder
     - ``mld_reorder``
     - 128x64 two-port macro, bit-reversed to natural order, two looks deep
   * - detector
     - ``mld_detect``
     - I squared plus Q squared, rounded to 32 bits unsigned
   * - look accumulator
     - ``mld_accumulate``
     - read-modify-write of each pixel into the corner-turn store
   * - corner-turn store
     - ``mld_corner_store``
     - four 256x128 banks with their address and control registers
   * - ground-range resampler
     - ``mld_resample``
     - 8-tap, 64-phase polyphase filter with ``LANES`` multiply-accumulate lanes
   * - output port
     - ``mld_stream_out``
     - skid buffer, 64-bit beats of four pixels
   * - register interface
     - ``mld_apb``, ``mld_regs``
     - APB slave on ``pclk``, request and acknowledge handshake into ``clk``

SRAMs are reached through ``mld_sram_256x32``, ``mld_sram_256x128``,
``mld_sram_128x64`` and ``mld_rf_128x64``, clock gates through ``mld_clock_gate``
(``ICGx1_ASAP7_75t_L``) and synchronizers through ``mld_sync``.

Number formats
--------------

Every rounding in the datapath is round half to even. For an integer ``v`` and a
shift ``k`` greater than zero, ``rhe(v, k)`` is ``floor(v / 2^k)`` plus one when the
remainder is more than ``2^(k-1)``, or exactly ``2^(k-1)`` with an odd quotient.
``rhe(v, 0)`` is ``v``. ``sat(v, n)`` limits ``v`` to the signed ``n``-bit range and
``usat(v, n)`` to ``0 .. 2^n - 1``.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - input bin I, Q
     - signed 16 bit, I in ``s_axis_tdata[15:0]``, Q in ``[31:16]``
   * - window entry ``w[i]``
     - unsigned 16 bit, 1.0 is 32768
   * - IFFT data
     - signed 18 bit
   * - twiddle ``wr``, ``wi``
     - signed 16 bit, 1.0 is 16384
   * - detected pixel, look sum
     - unsigned 32 bit
   * - resampler input
     - unsigned 24 bit
   * - coefficient ``c[phase][tap]``
     - signed 16 bit, 1.0 is 16384
   * - position ``p``, step ``s``, step change ``a``
     - signed 32 bit, 20 fraction bits
   * - output pixel
     - unsigned 16 bit

Each rounding step of the datapath, in the order the data passes through them:

.. list-table::
   :header-rows: 1

   * - step
     - operands
     - result
     - bits dropped
     - overflow
   * - window product
     - I or Q (signed 16) times ``w[i]`` (unsigned 16, 1.0 is 32768)
     - signed 18, four times the input at a weight of 1.0
     - 13, half to even
     - saturates to signed 18
   * - IFFT sum ``x + y``
     - signed 18 each
     - signed 18, halved
     - 1, half to even
     - saturates to signed 18 (cannot be reached)
   * - IFFT twiddle product ``(x - y) W``
     - signed 19 difference times ``wr + j wi`` (signed 16, 1.0 is 16384)
     - signed 18, halved
     - 15, half to even
     - saturates to signed 18
   * - detector ``I^2 + Q^2``
     - signed 18 each
     - unsigned 32
     - 4, half to even
     - none, the largest value is ``2^31``
   * - look sum
     - unsigned 32 each
     - unsigned 32
     - none
     - saturates to unsigned 32
   * - resampler input
     - look sum (unsigned 32)
     - unsigned 24
     - ``SHIFT``, half to even
     - saturates to unsigned 24
   * - resampler output
     - sum of eight unsigned 24 taps times ``c[phase][t]`` (signed 16, 1.0 is 16384)
     - unsigned 16
     - 22, half to even
     - saturates to 0 .. 65535

At a filter gain of 1.0 (coefficients of one phase summing to 16384), a flat input of
``v`` gives ``rhe(v, 8)``: a converted look sum of 65,536 leaves as 256. A bin with
I = 4 and Q = 0 detects as 1.

Sub-bands and weighting
-----------------------

The line buffer ping-pongs two 256x32 macros. Range line ``r`` is written into macro
``r mod 2`` at address equal to the bin number, while line ``r - 1`` is read from the
other macro. Line ``r - 1`` is read as four looks of 64 samples, look ``l`` taking
bin ``(OFFSET[l] + i) mod 256`` for ``i = 0 .. 63``, with the looks in order 0 to 3.
The 256 reads of one line are issued on consecutive cycles.

Each sample is weighted by the window entry of its position ``i`` in the look:
``I' = sat(rhe(I * w[i], 13), 18)`` and likewise for Q.

Look IFFT
---------

The IFFT is a decimation-in-frequency radix-2 transform with six stages. It takes the
64 weighted samples of a look in natural order and emits the 64 results in
bit-reversed order. Stage ``s`` (0 to 5) has span ``h = 32 >> s`` and works on blocks
of ``2h`` samples. For each pair ``x = a[n]`` and ``y = a[n + h]`` with ``n`` the
position in the block below ``h``:

* ``a[n] = sat(rhe((x + y) * 16384, 15), 18)``, which equals ``rhe(x + y, 1)``
* ``a[n + h] = sat(rhe((x - y) * W, 15), 18)``, with ``W = wr + j wi``,
  ``wr = round(16384 cos(2 pi n / 2h))`` and ``wi = round(16384 sin(2 pi n / 2h))``

The complex product is ``(dr wr - di wi) + j (dr wi + di wr)``, formed exactly before
rounding. Each stage halves, so the output is the inverse DFT divided by 64. After six
stages position ``k`` holds ``X[bitrev6(k)]``, and the samples leave in position order.

Each stage keeps a delay line of ``h`` entries, each with a valid flag. The delay line
shifts on every valid input. At a block boundary with no input it also shifts while
its oldest entry holds a pending result, so a look that ends a range line is flushed
without further input, and a gap between range lines appears as the same gap at the
output. The multiplier pipeline after the delay line never stalls.

The reorder macro holds two looks. Look ``l`` is written into half ``l mod 2`` at
address ``64 (l mod 2) + bitrev6(k)`` for its ``k``-th output and is read in natural
order as soon as its last sample is written. A read starting up to 14 cycles after
the last write of its look cannot meet a write of look ``l + 2`` on one address.

Detector and look accumulator
-----------------------------

The detector forms ``P = rhe(I^2 + Q^2, 4)`` from the 18-bit IFFT output. The largest
value, ``2^35 / 16``, fits 32 bits unsigned without saturation.

Pixel ``a`` (0 to 63) of range line ``r`` lives in bank ``r mod 4``, at address
``16 ((r / 4) mod 16) + a / 4``, lane ``a mod 4`` (bits ``32 (a mod 4) + 31 .. 32 (a mod 4)``).
Look 0 writes ``P`` into the lane. Looks 1 to 3 write ``usat(old + P, 32)``.

The four pixels of a word arrive on consecutive cycles. The word is read from the
bank once, for its first pixel, and each later pixel updates the merged word in the
merge register. The first pixel's update uses the bank read data in the cycle after the
read, with no register between. The merge register loads at edges 1 to 4 after the
read at edge 0, and the bank writes it back at edge 5. Look 0 reads nothing, and its
merge starts from a word of zeros. Only the fourth update of a word is written. Reads
fall on edges ``0 mod 4`` and writes on ``1 mod 4`` of a range line, so the
accumulator leaves two cycles in four of its bank free for the resampler.

A range bin is complete once the write of its last word of look 3 has been made.

Corner-turn store and window
----------------------------

The four banks hold a circular window of 64 range bins by 64 azimuth pixels. Each
bank has a registered address, write enable and chip enable, loaded each cycle from
the accumulator's request or, when the accumulator has none, the resampler's. The
merge register drives the write data of all four banks.

Range line ``r`` may start its line buffer read only while ``r < release + 64``, where
``release`` is ``k - 3`` of the ground line that the resampler is working on or will
work on next, and is unbounded once every ground line of the swath has been produced.
From there to the accumulator the front end never stalls.

Ground-range resampler
----------------------

Ground line ``n`` has position ``p(n)``, with ``p(n + 1) = p(n) + s(n)`` and
``s(n + 1) = s(n) + a`` in 32-bit two's complement arithmetic. ``p(0)``, ``s(0)``
and ``a`` are the registers ``P0``, ``S0`` and ``ACCEL``. The integer part
``k = p >> 20`` (arithmetic) selects the taps at range bins ``k - 3 + t`` for
``t = 0 .. 7``, and ``phase = p[19:14]`` selects the coefficients. Coefficient word
``2 phase + t / 4`` of the coefficient macro holds tap ``t`` in bits
``16 (t mod 4) + 15 .. 16 (t mod 4)``.

A tap whose range bin is below 0 or at or above ``RANGE_LINES`` reads as zero. Other
taps read the look sum ``L`` of their range bin and azimuth pixel, converted to
``v = usat(rhe(L, SHIFT), 24)``. Each pixel is

``out = usat(rhe(sum over t of v[t] * c[phase][t], 22), 16)``

with the sum formed exactly. Ground line ``n`` starts when every range bin among its
taps that lies inside the swath is complete. For each of the 16 word columns the
resampler reads the eight tap words, converts them, and computes the column's four
pixels with ``LANES`` multiply-accumulate lanes. A column takes ``32 / LANES`` cycles,
and the next column's taps are fetched while the current one is computed, so a bank
conflict delays a fetch rather than a multiply. ``LANES`` is 2 or 4, since three lanes
would not divide a column's 32 products evenly.

A swath is refused, with ``STATUS.REFUSED`` set and nothing started, if
``RANGE_LINES`` or ``G`` (``GROUND_LINES``) is zero, if ``s(0)`` or ``s(G - 1)`` is
negative, or if any ``p(n)`` or ``s(n)`` for ``n < G``, formed exactly, lies outside
the signed 32-bit range. The step is linear in ``n`` and, once it never goes negative,
the position never falls, so the register block forms ``s(G - 1) = s(0) + a (G - 1)``
and ``p(G - 1) = p(0) + (G - 1) s(0) + a (G - 1)(G - 2) / 2`` alone. It does so in two
passes of shift and add over 48-bit sums, one bit of the multiplier a cycle, in about
30 cycles. In a swath that runs, the recurrence never wraps, ``k`` never decreases,
and no tap falls below ``release``.

Throughput
----------

One range line takes 256 cycles at the input and 256 cycles of line buffer reads. At
``LANES = 2`` a ground line takes 256 cycles of multiplies. The line rate target is
272 cycles a line over a 128-line swath with a step of one range bin and the output
always ready. The remaining 16 cycles a line cover the ping-pong hand-over, bank
conflicts and per-line set-up.

The figure ``line_cycles`` is the number of cycles between the last beats of the
first and the last ground lines whose eight taps lie inside the swath, divided by the
number of those lines less one.

Resets
------

Both resets are synchronous and active low, and each is retimed by one register in its
own domain before it fans out. ``rst_n`` resets the control state and the
configuration registers of the ``clk`` domain and ends any swath. The window table, the
held ``COEF_LO`` half and the coefficient macro keep their contents. ``presetn`` resets
the APB side of the register interface and the ``irq`` register. Neither reset affects
the other domain, except as ``doc/interface.rst`` describes for an APB access that
meets a core reset. The register block's responder and the coefficient port's request
and read return are not held by ``rst_n``, so an access sampled before the reset is
completed, and a reset during a ``CTRL.START`` check cancels its decision.

Every clock gate's enable is ORed with its domain's reset, so gated registers see
clock edges while in reset.

Modes and test
--------------

There are two modes. In ``func``, ``scan_en`` is 0. In ``shift``, both clocks run at
100 MHz and ``scan_en`` is a timed input, so both shift and capture are timed. Eight
scan chains are stitched after synthesis: seven in the ``clk`` domain, balanced, and
one in the ``pclk`` domain. No chain crosses a clock domain or ends on a
synchronizer's first stage. Every flip-flop is a scan flip-flop (``SDFH``, which has
only QN, so the chains invert). Clock gates stand in the RTL for the window table, the
configuration registers, and each unit that idles between swaths.

Size
----

The plan estimated about 50,000 placed cells. The first synthesis with ``LANES = 2``
gave 62,460 cells, 58,882 of them without buffers and ties, and 9,045 flip-flops. The
IFFT alone takes about 27,500 cells: its six delay-feedback stages hold 63 complex
words of delay line, and each complex product is split over two register stages to
meet the clock. ``LANES = 4`` would add about 4,400 cells, so ``LANES`` is 2, the
nearer of the two. The planned size is therefore taken as about 62,000 cells. The
function is unchanged, and no logic was added or removed to move the count.

RTL freeze
----------

The outline was frozen with the RTL of commit ``9aa8308`` (die 217.296 by 138.24 um,
core 212.976 by 132.84 um, pins by edge as listed), and every later RTL change is laid
out within it. Sign-off holds the outline through goals on the die and core areas in
``signoff/mld.toml``.

Floorplan
---------

The core is sized from the synthesized area at 54% utilization of cells and macros
together, with a width 1.6 times its height:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after synthesis
     - 8,291 um2
   * - macros
     - 6,962 um2
   * - core area at 54%
     - 28,246 um2
   * - core height, a whole number of 0.27 um rows
     - 132.84 um
   * - core width, a whole number of 0.432 um steps
     - 212.976 um
   * - starting utilization
     - 53.9%
   * - die, with a 2.16 um margin
     - 217.296 um by 138.24 um

The outline stays fixed, and the flow takes it from its settings (``CORE_WIDTH`` and
``CORE_HEIGHT``). The cells of the current RTL (8,403 um2 after synthesis) and the
macros fill 54.3% of the core.

Data flows west to east. The two line buffer macros (8.36 by 42.0 um) stand stacked
at the northwest corner, 4.32 um apart, flush with the west edge and mirrored so that
their pins face east. Abutted, the lowest pin of the upper macro could not be reached
without a spacing fault against the lower one. The four corner-turn banks (16.72 by 84.0 um) stand in one row flush with the
north edge at the centre, mirrored, plain, mirrored and plain from the west, so that
each pair faces a 12.96 um channel with its pins. A channel holds the address and
control registers of its two banks, the resampler's 256 read-data registers
(about 93 um2) and the hold buffers that the macro inputs need (up to about 100 um2 at
five buffers an input), about 200 um2 against the 1,089 um2 of the channel, and leaves
the rest of its width for the 536 data pins to leave on M2 and M4. The reorder macro
stands on the north edge 8.64 um west of the bank row, facing the detector, and the
coefficient macro at the northeast corner, facing the multiply-accumulate lanes. Every
macro has a 2 um halo.

The Doppler input pins lie on the west edge below the line buffers, the pixel output
pins on the east edge, and the APB, interrupt, reset and scan pins on the south edge,
with ``clk`` at its west end. Signals route on M2 to M7, the clock from M4.

Clock
-----

The clock enters at the southwest corner. The farthest sinks, the coefficient macro
and the output port registers, lie about 300 um of Manhattan distance away. The
insertion delay of at most 350 ps is shared out as at most 170 ps for a trunk from
the corner to a grid of tap points, at most 150 ps below the taps, and 30 ps of
margin. The trunk is an H-tree of large buffers on M6 and M7 under a rule of double
spacing, with SLVT buffers where the budget needs them, and each
clock gate stands at the taps of the regions that hold its registers. The macros'
clock pins are taken from the register tree, not from a tree of their own. Skew is at
most 80 ps over every sink, and the registers of both stream ports lie within 30 ps of
the mean arrival, because sign-off allows port registers 44 ps at this period.
Twice the minimum width is not a width that ASAP7's M4 to M7 width tables allow, and
the next legal width takes four tracks, so the trunk keeps the minimum width.

Every clock pin, the tree's own inputs included, keeps a slew of at most 60 ps at every
corner, which is the sign-off's limit at the registers at typical. The trunk therefore
has a repeater every 100 um on the wire from the clock pin to the centre, buffers its
first three levels of branching, and the tree stage moves each leaf buffer
to the centre of its registers and gives registers more than 80 um from their leaf a
copy of that leaf among them. Data pins keep to 320 ps, the end of the kit's
characterised slew range, and no net drives more than 32 inputs.

Power grid
----------

Rails run on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9 whose M9 straps
are the supply pins. The chip's bumps stand every 50 um in each direction on M9, and
the M9 strap pitch of 10.8 um puts at least one strap of each rail under every 16 um
pad. The static drop limit is 3% of the supply on each rail. The straps are sized for
at most 2.5%, leaving 0.5% for the chip's own grid, since the drops of the levels add.
The block does not know where the chip's bump array will fall, so the IR analysis
takes a grid centred on the die, with a row of bumps at mid-height and each rail's
columns 25 um from the other rail's. That gives 12 bumps a rail, and the analysis feeds
each rail at three points on every strap of that rail under each of its pads.

Spare cells
-----------

Spare cells allow a late change to be made in the metal layers alone. The changes
that this block is likely to need are small: a status or control bit with its APB
read-back and an interrupt term, or a changed select, polarity or reset value. Such a
change takes a register, a read-back mux input, an OR term and an inverter or two, so
each group holds the cells below, all in the LVT flavour that most of the logic uses.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - serves
     - inputs tied to
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - a new status or control bit, a changed reset value
     - 0
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - a changed polarity
     - 0
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - a longer route or a hold fix
     - 0
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - an enable or a qualified set
     - 1
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - an interrupt or status term
     - 0
   * - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - a read-back or next-state term in one stage
     - 1
   * - ``XOR2x2_ASAP7_75t_L``, ``XNOR2x2_ASAP7_75t_L``
     - 1 each
     - a programmable polarity
     - 0
   * - ``AO22x1_ASAP7_75t_L``
     - 2
     - a two-input mux with one inverter on its select
     - 0
   * - ``OA22x2_ASAP7_75t_L``
     - 1
     - a gated select
     - 1
   * - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     - the ties of the group
     -

A group takes 2.45 um2 in 19 cells. Its ``TIELO`` cell drives 28 inputs and its
``TIEHI`` cell 16, within the 32 that any net may drive, and both ties lie in the
group, so a change cuts a tie by a metal edit beside the cell it reuses. Outputs are
left open. Cells are named ``spare_gNN_CELL_K`` and the ties' nets ``spare_gNN_lo``
and ``spare_gNN_hi``.

The reach of a group is the Manhattan distance from the centre of its cells to the
furthest point of the standard-cell rows that it serves. It is at most 30 um. At the
platform's signal wire values (32 ohm and 0.17 fF a micron) such a net adds about
1 kOhm and 5 fF, under 3 ps of wire delay. The stage seeds one group at the centre of each cell of a
4 by 3 grid over the core (a pitch of 53.2 um by 44.3 um), moved to the nearest row,
and then adds a group at the point of the rows furthest from every group until the
reach is at most 28 um. The 2 um in hand covers the legalizer's moves. The narrow
channels beside the banks and the rows under the line buffers need groups of their
own, so the placed database holds 34 groups, 646 cells and 68 flip-flops, with a
reach of 25.9 um.

The spares cost 83 um2, 0.29% of the core area and 0.3 points of utilization, and
about 0.43 uW of leakage at the typical corner (4.1 uW at the slow corner), from the
state-averaged Liberty values.

Spares are created in the placement stage after global placement, scan stitching and
tie repair, so that no tie or scan step reaches them, and are fixed once legalized.
Gates and ties are ``dont_touch``, and so are the tie nets. The flip-flops are not,
because the tree builder refuses a ``dont_touch`` flip-flop.

The spare flip-flops take no clock. Their clock pins are tied to 0 like their other
inputs, so the tree, its skew and its insertion delay are those of the block without
spares, and the spares draw no clock power. A change that uses one connects its clock
pin to a leaf net of the tree nearby, since leaf nets run among the registers of every
region (in the trial below, about 10 um from the group). That adds one sink to a leaf
net, and the change's own timing run shows its effect on that leaf. The flip-flops stay off the scan chains, because unclocked they
would break the shift. ``make scan-shift`` counts them outside the chains, and a
change that uses one leaves it off the chains too.

``make spares`` reports the groups, their cells and their reach from the final
database, and fails when a group lacks a cell of the plan, a spare is not fixed or not
tied, or the reach exceeds 30 um. ``make spare-eco`` makes a change on a copy of the
final database: it connects the spare inputs that a change file names to existing
nets, cutting them from their ties, destroys the wires of the touched nets alone and
routes them again (the detailed router may still rework short stretches of neighbouring
nets while it repairs its markers), and writes a new final database, netlist and GDS
for a sign-off of its own with the base layers frozen.
The trial change (``eco/spare_trial.tcl``) connects a NAND gate and a flip-flop of
group 10 to register outputs of ``u_regs``, and the flip-flop's clock to the leaf net
of ``u_regs.irq_level_reg``.

Saturation status
-----------------

Events. Each lane gives two conditions, unqualified: ``input_saturated``, the lane's
input saturation of the tap word in the issue cycle (``overflow``, the shifted and
rounded look sum above 2^24 - 1), and ``output_clamped``, its output clamp on the
running total (the sum's sign bit ``total[42]``, or a rounded quotient above 65535).
The resampler qualifies them: ``saturation`` is ``issue_valid`` and any lane's
``input_saturated``, or ``total_valid`` and any lane's ``output_clamped``.
``issue_valid`` is high in the cycle in which a tap enters the lanes; ``total_valid``
is high in the cycle in which the finished pixel is taken into the output beat. Both
are 0 while the resampler's clock is gated off and in core reset. An input saturation
makes the tap's value 2^24 - 1 but need not clamp the pixel, so both kinds are taken
(the case of a bright point target with ``SHIFT`` at 4 and a 0.6 tap weight gives an
output of 39,320 with no output clamp).

Registers. ``STATUS.SATURATED`` and ``IRQ_ENABLE[4]`` are in the register block and run
on the free clock ``clk``, not behind a clock gate: a saturation can come in any cycle
of a swath and a clear in any cycle at all, and a gated clock that is off in either
cycle would lose it.

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - reset
     - next state
   * - ``status_saturated`` (``STATUS[4]``)
     - ``clk``
     - ``rst_n``, to 0
     - 1 if ``saturation``; else 0 if a ``STATUS`` write granted in the previous cycle has
       bit 4 set; else held
   * - ``irq_enable_saturated`` (``IRQ_ENABLE[4]``)
     - ``clk``
     - ``rst_n``, to 0
     - bit 4 of a granted ``IRQ_ENABLE`` write; else held. The other enables stay
       behind the configuration clock gate.

``SATURATED`` is set at the end of the cycle in which the saturating tap is issued or the
clamped pixel taken, and reads 1 from the next cycle. The last pixel of a swath is taken
many cycles before ``DONE``, which waits for the output to drain, so the bit is in
``STATUS`` before ``DONE`` is. ``irq_level`` takes ``STATUS[4:1]`` and its four enables.
A core reset clears both registers; an abandoned swath sets nothing after it, since
``issue_valid`` and ``total_valid`` are reset with the resampler. ``presetn`` does not
touch them.
