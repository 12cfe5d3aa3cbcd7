IQC macro interface
===================

This is what an integrator and a testbench see of the IQC macro: its ports,
its APB registers, and the outcome wherever two requests meet. Formats and
cycle counts are those of the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``din_a_i``, ``din_a_q``
     - in
     - 16, 16
     - ``clk``
     - west
     - Band A input sample, one per cycle
   * - ``din_b_i``, ``din_b_q``
     - in
     - 16, 16
     - ``clk``
     - west
     - Band B input sample, one per cycle
   * - ``cfg_set``
     - in
     - 6
     - ``clk``
     - west
     - Kernel set that ``cfg_apply`` loads
   * - ``cfg_apply``
     - in
     - 1
     - ``clk``
     - west
     - One-cycle pulse that loads set ``cfg_set``
   * - ``dout_a_i``, ``dout_a_q``, ``dout_b_i``, ``dout_b_q``
     - out
     - 16 each
     - ``clk``
     - east
     - Corrected samples, 11 cycles after the input
   * - ``north_bf_weight``, ``north_bf_valid``
     - in
     - 128, 1
     - ``clk``
     - north
     - Beamformer weight bus from the instance to the north
   * - ``north_obs_data``, ``north_obs_band``, ``north_obs_valid``
     - in
     - 24, 1, 1
     - ``clk``
     - north
     - Observation broadcast: Q in bits 23 to 12, I in bits 11 to 0, band
       (0 for A), valid
   * - ``south_bf_weight`` to ``south_obs_valid``
     - out
     - as north
     - ``clk``
     - south
     - The north inputs one cycle later, at the same x offsets
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - west
     - APB byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - west
     - APB control
   * - ``pwdata``, ``pstrb``, ``pprot``
     - in
     - 32, 4, 3
     - ``pclk``
     - west
     - APB write data and strobes. ``pprot`` is not used
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - west
     - APB response
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - west
     - Level interrupt, high while an enabled completion flag, or from
       ``iqc_eco1`` on an enabled saturation flag, is set
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     -
     - west
     - Main clock and its active-low reset, asynchronous at the pin
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     -
     - west
     - APB clock and its active-low reset, asynchronous at the pin
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - west
     - Scan shift enable, and reset synchronizer bypass. Both low in
       functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``, ``pclk``
     - west
     - Scan chain inputs and outputs

APB registers
-------------

The port follows APB4. Every register is 32 bits wide at a word-aligned byte
address, and an address with ``paddr[1:0]`` not zero is unmapped. A write
takes effect only when ``pstrb`` is ``4'b1111``. Any other strobe, a write to
a read-only address and any access to an unmapped address end with PSLVERR
and change nothing. A read of a write-only register returns zero, and unused
register bits read as zero and are ignored on write. Outside the access phase
of a transfer ``pready`` and ``pslverr`` are low, except that an access
dropped by ``presetn`` can still be answered until the ``pclk`` logic is in
reset. Accesses to the ``pclk`` registers take no wait state. Accesses that
need the ``clk`` logic (writes to the command registers and reads of the
accumulation window) hold ``pready`` low until the ``clk`` side answers.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4951_4300 + T
     - Block identity and ``TAPS``
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] capture interrupt enable, [1] correlation interrupt enable, [2]
       saturation interrupt enable (from ``iqc_eco1``)
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] capture busy, [1] correlator busy, [2] ``clk`` logic in reset (all
       RO); [8] capture done, [9] correlation done, [10] band A clamped, [11]
       band B clamped (write 1 to clear; [10] and [11] from ``iqc_eco1``)
   * - 0x00C
     - ``LOOP_GAIN``
     - RW
     - 0x0000_4000
     - [15:0] real part, [31:16] imaginary part of ``g`` (reset value 1.0)
   * - 0x010
     - ``CAPTURE``
     - WO, command
     -
     - [7:0] observation delay ``D``. Starts a capture
   * - 0x014
     - ``CORRELATE``
     - WO, command
     -
     - [0] band (0 for A), [1] gain pass (0 for a full run). Starts the
       correlator with the current ``LOOP_GAIN``
   * - 0x018
     - ``KERNEL_COMMIT``
     - WO, command
     -
     - [5:0] set. Writes the staging registers to that set of the bank
   * - 0x020 to 0x03C
     - ``KERNEL_DATA0`` to ``KERNEL_DATA7``
     - RW
     - none
     - Staging register ``i`` holds bits ``32i + 31`` to ``32i`` of the set
   * - 0x400 to 0x7FC
     - ``ACC``
     - RO, command
     -
     - Accumulation window. Byte offset ``0x400 + 8a`` reads bits 31 to 0 of
       accumulation word ``a`` (0 to 127), and ``0x404 + 8a`` its bits 63 to
       32

``irq`` is ``(STATUS[8] and CONTROL[0]) or (STATUS[9] and CONTROL[1]) or
((STATUS[10] or STATUS[11]) and CONTROL[2])``, registered on ``pclk``. The
last term and the bits that it reads are present from ``iqc_eco1`` (release
1.2) on. Release 1.1 reads them as zero and ignores writes to them.

``STATUS[10]`` and ``[11]`` are set when stage 10 limits the band's I or Q
output, and a set wins over a clear in the same cycle. Their timing against
clamps and clears, and what each reset does to them, are given in the
specification's section on saturation flags.

Commands
--------

The ``CAPTURE`` and ``CORRELATE`` commands are decided in the ``clk`` domain.
A start while the capture or the correlator is busy is refused: nothing
changes and the write ends with PSLVERR. An accepted command ends OKAY once
the ``clk`` side has taken it, and the matching busy bit reads 1 from the next
``STATUS`` read on. The busy bits cross from the ``clk`` domain and stay
readable after a ``presetn`` reset. The done bits are set when the unit
finishes and stay set until cleared or until ``presetn``. A busy bit can
clear up to four ``pclk`` cycles before its done bit is set, so wait for the
done bit or ``irq``, not for busy to clear.

A ``KERNEL_COMMIT`` ends OKAY once the set is written. An ``ACC`` read ends
OKAY with the word's half. Both crossings take about three ``clk`` and three
``pclk`` cycles each way.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``cfg_apply`` and a commit write in the same cycle
     - The ``cfg_apply`` read wins. The commit is written one cycle later and
       ends OKAY. If both name the same set, ``cfg_apply`` loads the old
       contents
   * - ``cfg_apply`` in two consecutive cycles
     - The second pulse is ignored
   * - Correlator write-back and an ``ACC`` read in the same cycle
     - The write wins. The read is served at most two cycles later and returns
       the value after the write
   * - ``ACC`` read during a run
     - Returns the word as it stands, old or new. Read both halves of a word
       while no run is in progress
   * - ``CAPTURE`` or ``CORRELATE`` while either unit is busy
     - PSLVERR, nothing changes
   * - ``CORRELATE`` during a capture, or ``CAPTURE`` during a run
     - PSLVERR, nothing changes, because the two share the frame macros
   * - Any ``clk``-side access while ``clk`` logic is in reset
     - PSLVERR at once
   * - ``rst_n`` asserted while an access is pending
     - The access ends with PSLVERR, and a commit may still have been
       written, unless its acknowledge was already on its way back. It then
       ends OKAY with its full effect (the set written,
       or the correct read data), within two ``clk`` and five ``pclk`` cycles
       of the reset
   * - ``presetn`` asserted while an access is pending
     - The access is dropped. A commit or command may or may not have taken
       effect, and a capture or run already started goes on to its end
   * - An access in the first ``pclk`` cycle after ``presetn`` ends
     - ``pready`` stays low until the ``pclk`` logic leaves reset, then the
       access is served normally
   * - An access in the first ``pclk`` cycle after ``rst_n`` ends
     - Served once the ``clk`` reset has been seen to end (``STATUS[2]`` low),
       with PSLVERR before that
   * - ``KERNEL_DATA`` written while a commit is pending
     - Cannot happen, because the commit holds the bus until it ends
