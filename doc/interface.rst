mld interface
=============

This is what is seen at the ports and registers of ``mld``. Number formats and the
arithmetic of the datapath are given in ``doc/spec.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - Doppler bin, Q in [31:16], I in [15:0]
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - beat offered
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last bin (255) of a range line
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - four pixels, lowest azimuth pixel in [15:0]
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - beat offered
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a ground line
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - first beat of a swath
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - beat taken when high with ``m_axis_tvalid``
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, active low, synchronous
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits [1:0] ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``pready``
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - end of the access phase
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - access failed, valid with ``pready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - level interrupt
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, low until the chains are stitched

Doppler input stream
--------------------

``s_axis_tready`` is low outside a swath, while the core is in reset, and after the
swath's ``RANGE_LINES`` range lines have been accepted. Within a swath it is high
whenever the input skid buffer has room. Every range line is exactly 256 accepted
beats, bins 0 to 255 in order. TLAST is expected on bin 255 only. A beat with TLAST on
any other bin, or bin 255 without TLAST, sets ``STATUS.FRAME_ERR``, no later than
``DONE`` of that swath, and the line still ends after 256 beats.

The input is held off while both line buffers are in use. A range line waits in its
buffer while the corner-turn window has no free slot for it (``doc/spec.rst``,
corner-turn store and window).

Pixel output stream
-------------------

Each ground line is 16 beats, beat ``c`` carrying pixels ``4c`` to ``4c + 3`` with
pixel ``4c`` in [15:0]. TLAST is on beat 15 and TUSER on beat 0 of ground line 0 of a
swath. Ground lines leave in order 0 to ``GROUND_LINES - 1``. Once offered, a beat and
its sidebands stay unchanged until taken. ``m_axis_tvalid`` is low while the core is
in reset. Back-pressure of any length stalls the resampler and, through the window,
eventually the input, and loses nothing.

Core reset
----------

``rst_n`` is sampled on the rising edge of ``clk``. From the cycle that begins at the
``clk`` edge that samples it low, ``s_axis_tready`` and ``m_axis_tvalid`` are low, so
no beat is accepted or offered, and they stay low after the reset until a new swath
runs. The reset ends any swath. Beats of a swath that were not delivered are lost,
``STATUS`` and every configuration register take their reset values, and ``BUSY`` is 0
afterwards. The window table, the held ``COEF_LO`` half and the coefficient macro keep
their contents. A new swath needs ``CTRL.START`` again. The APB side is not reset.

A reset of any length, one cycle included, has this effect. An APB access that the
responder sampled before the reset is made (Register access): a coefficient write
stores its word, a coefficient read returns the stored half, and a ``CTRL.START``
whose check the reset meets completes without an error and starts no swath.

Register access
---------------

An APB access is passed to the ``clk`` domain by a four-phase request and acknowledge
handshake, and completes with ``pready`` in a later ``pclk`` cycle. The ``clk``-side
responder is not reset by ``rst_n``. It answers every request:

* A request that it samples while the core is in reset is answered with an error.
  ``pslverr`` is 1, a read returns 0, and nothing changes.
* Otherwise the access is made. A write that the core executed before a core reset
  completes without an error, and its effect on a register is then cleared by the
  reset. It is never executed twice.
* An access to an address that is not in the map is answered with ``pslverr`` 1, a
  read returns 0, and nothing changes.
* A write that the map refuses while ``BUSY`` is 1, or a refused coefficient read, is
  answered with ``pslverr`` 1, a read returns 0, and nothing changes.

``presetn`` returns the APB side to idle from the cycle that begins at the ``pclk``
edge that samples it low, and ``pready`` and ``irq`` are low from that cycle. An
access in progress is then abandoned without ``pready``. Its request may or may not
have reached the core, so an abandoned write may or may not have taken effect. The
first access after ``presetn`` is released is served normally. ``irq`` follows the
status again from the cycle that begins one ``pclk`` edge after the edge that samples
``presetn`` high.

Register map
------------

Every register is 32 bits wide at a word address. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - read
     - 0x4D4C4402
     - block identifier; release 1.1 read 0x4D4C4401, and 0x4D4C4402 marks the
       revision that has ``STATUS.SATURATED``
   * - 0x004
     - ``CTRL``
     - write
     - 0
     - [0] ``START``: writing 1 starts a swath; reads 0
   * - 0x008
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - [0] ``BUSY`` (read only), [1] ``DONE``, [2] ``REFUSED``, [3] ``FRAME_ERR``,
       [4] ``SATURATED``. Bits [4:1] stay set until written 1 or a core reset;
       ``CTRL.START`` clears none.
   * - 0x00C
     - ``IRQ_ENABLE``
     - read, write
     - 0
     - [4:1] enable of ``DONE``, ``REFUSED``, ``FRAME_ERR``, ``SATURATED``
   * - 0x010
     - ``RANGE_LINES``
     - read, write
     - 128
     - [11:0] range lines in a swath
   * - 0x014
     - ``GROUND_LINES``
     - read, write
     - 128
     - [11:0] ground lines in a swath
   * - 0x018
     - ``SHIFT``
     - read, write
     - 0
     - [3:0] right shift of the look sum ahead of the resampler
   * - 0x01C
     - ``P0``
     - read, write
     - 0
     - first ground line's position, 20 fraction bits
   * - 0x020
     - ``S0``
     - read, write
     - 0x00100000
     - first step, 20 fraction bits
   * - 0x024
     - ``ACCEL``
     - read, write
     - 0
     - step change per ground line, 20 fraction bits
   * - 0x028
     - ``OFFSETS``
     - read, write
     - 0xC0804000
     - sub-band offsets, look ``l`` in [8l + 7 : 8l]
   * - 0x400 + 4i
     - ``WINDOW[i]``
     - read, write
     - not reset
     - [15:0] window entry ``i``, 0 to 63
   * - 0x800 + 8w
     - ``COEF_LO[w]``
     - read, write
     - not reset
     - coefficient word ``w`` (0 to 127), bits [31:0]
   * - 0x804 + 8w
     - ``COEF_HI[w]``
     - read, write
     - not reset
     - coefficient word ``w``, bits [63:32]

Writes to ``CTRL``, ``RANGE_LINES``, ``GROUND_LINES``, ``SHIFT``, ``P0``, ``S0``,
``ACCEL``, ``OFFSETS``, ``WINDOW`` and both coefficient halves are refused while
``BUSY`` is 1, and reads of the coefficient halves are refused too, because the
resampler owns the coefficient macro during a swath. ``STATUS``, ``IRQ_ENABLE`` and
``ID`` may be accessed at any time. Writes to ``ID`` are ignored without an error.

The coefficient macro has no write mask. A write to ``COEF_LO[w]`` is held in a
register, and a write to ``COEF_HI[w]`` writes that register and the new upper half
into word ``w`` together. Writing ``COEF_LO`` of one word and ``COEF_HI`` of another
writes the held lower half into the second word. Reads return the stored word's half.

Swath control
-------------

Writing 1 to ``CTRL.START`` while ``BUSY`` is 0 checks the swath. With ``G`` ground
lines, the check forms the step of the last ground line, ``S0 + ACCEL x (G - 1)``, and
its position, ``P0 + S0 x (G - 1) + ACCEL x (G - 1)(G - 2) / 2``, exactly. If
``RANGE_LINES`` or ``G`` is 0, ``S0`` is negative, that step is negative or above
2^31 - 1, or that position is above 2^31 - 1, ``REFUSED`` is set and no swath starts.
Otherwise ``BUSY`` is set, and the position and step of every ground line lie within
the signed 32-bit range. Either outcome is visible in ``STATUS`` by the time the
``CTRL`` write completes.

``BUSY`` clears, and ``DONE`` is set, once ``RANGE_LINES`` range lines have been
accepted and completed in the store and ``GROUND_LINES`` ground lines have been taken
at the output, whichever comes last. ``irq`` is high while any status bit in [4:1] and
its enable are both 1, seen through a two-register synchronizer and a register in the
``pclk`` domain.

Saturation status
-----------------

``SATURATED`` (``STATUS[4]``) is set when, in any lane, a tap of the running swath
saturates at the resampler's input (the shifted, rounded look sum is above 2^24 - 1 and
is taken as 2^24 - 1), or the output clamp takes a pixel: the filter's exact sum is
negative (the pixel is 0), or its rounded value is above 65535 (the pixel is 65535). A
sum of exactly -1 sets it; a rounded value of exactly 65535 does not, and one that rounds
up to 65536 does. A tap that reads as zero, outside the swath's range lines, cannot
saturate.

A write of 1 to a status bit clears it at the end of the cycle after the one in which
the responder samples the request. A bit set in the sampling cycle is thus cleared by
that write, though a read sampled in that cycle reads it as 0, and a bit set in the
following cycle stays set. A swath that is refused sets nothing. ``SATURATED`` for a swath is visible in ``STATUS`` no later than
``DONE`` of that swath. ``IRQ_ENABLE[4]`` enables it onto ``irq``.

Software that finds ``SATURATED`` set after a swath knows that pixels were lost to
saturation: ``SHIFT`` too small for the look sums, coefficients scaled above a gain of
1.0, or targets brighter than the format holds. The bit says that it happened, not where.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - accumulator and resampler on one bank in one cycle
     - the accumulator is served, the resampler's fetch waits; no data changes
   * - window or coefficient write while a swath runs
     - refused with ``pslverr``; the swath uses the old table
   * - configuration write while a swath runs
     - refused with ``pslverr``; the register keeps its value
   * - ``CTRL.START`` while a swath runs
     - refused with ``pslverr``
   * - ``STATUS`` write 1 to clear and any status bit set in the cycle after the responder samples it
     - the bit stays set; a bit set in the sampling cycle itself is cleared
   * - saturation in both lanes, or at the input and the output, in one cycle
     - ``SATURATED`` is set once; nothing else changes
   * - APB access meeting a core reset
     - as in register access above, decided by the cycle in which the responder samples the request
   * - APB reset during an access
     - the access is abandoned; a write may or may not have been made
   * - input beat while both line buffers are in use
     - held off by ``s_axis_tready``; nothing is lost
   * - TLAST early, late or missing
     - ``FRAME_ERR`` is set; every line is 256 beats
