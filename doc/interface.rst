Ovada-ALPG interface
====================

Ovada-ALPG is seen from outside through its 69 signal pins. A tester programs it through the
serial register ring, starts a pattern, and the chip then sends one vector per core cycle on the
pattern pins and compares the data returned on ``rtn_data`` against what it expected. This
document gives everything that can be observed at the pins and in the registers, in enough
detail to verify the chip from it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - own
     - Core clock, 100 MHz. In scan shift the tester drives it at 100 MHz as well.
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low.
   * - ``clk_rx``
     - in
     - own
     - Receive clock from the pin electronics, 100 MHz, any phase to ``clk_core``.
   * - ``rst_rx_n``
     - in
     - async
     - Receive-side reset, active low.
   * - ``ring_clk``
     - in
     - own
     - Register ring clock, 20 MHz, asynchronous.
   * - ``rst_ring_n``
     - in
     - async
     - Ring reset, active low.
   * - ``ring_sdi``, ``ring_load``
     - in
     - ``ring_clk``
     - Ring serial data in and frame load.
   * - ``ring_sdo``
     - out
     - ``ring_clk``
     - Ring serial data out, to the next site's ``ring_sdi``.
   * - ``test_mode[1:0]``
     - in
     - static
     - 00 functional, 01 memory self-test, 10 scan, 11 behaves as 00. Changes only while ``rst_core_n`` is low.
   * - ``scan_en``
     - in
     - static
     - In scan mode: 1 shift, 0 capture. Ignored in other modes.
   * - ``pat_addr[19:0]``
     - out
     - ``pat_clk``
     - Physical DUT address. Bits 19:10 are the row (physical X), bits 9:0 the column (physical Y).
   * - ``pat_data[15:0]``
     - out
     - ``pat_clk``
     - Write data, or the expected data of a read. Scan out of chain ``c`` on ``pat_data[c]`` in scan mode.
   * - ``pat_strobe[2:0]``
     - out
     - ``pat_clk``
     - Bit 0 read, bit 1 write, bit 2 select.
   * - ``pat_clk``
     - out
     - forwarded
     - ``clk_core`` forwarded. Runs in every mode, a core reset included, except in scan shift, where it is low.
   * - ``rtn_data[15:0]``
     - in
     - ``clk_rx``
     - Data returned by the pin electronics. Scan in of chain ``c`` on ``rtn_data[c]`` in scan mode.
   * - ``fail_flag``
     - out
     - ``pat_clk``
     - Functional: a compare failed. Self-test: a memory failed. Scan: the phase marker.

All pattern outputs and ``fail_flag`` change after a rising edge of ``pat_clk`` and are valid for
at least 4.5 ns before the next rising edge at the pin, with 0 ns hold. ``rtn_data`` may change up
to 4.5 ns after a rising edge of ``clk_rx`` and is sampled at the next one (hold 0 ns). Ring pins
are sampled and driven on the rising edge of ``ring_clk`` with 20 ns budgets. In scan shift the
scan pins of group ``g`` are timed against that group's shift edge, and the phase marker on
``fail_flag`` is sampled by the tester at the second ``clk_core`` edge after the one at which it
changes. ``test_mode`` changes only while ``rst_core_n`` is low. ``scan_en`` changes only in scan
mode, around a capture (Scan), up to 5 ns after a rising edge of ``clk_core`` at the pin, and acts
from the next edge. In every other mode it is ignored, whatever its level.

Vectors
-------

Every core cycle produces one vector. A cycle in which the pattern issues an operation has
``pat_strobe[2]`` (select) high and exactly one of ``pat_strobe[0]`` (read) or ``pat_strobe[1]``
(write) high. In every other cycle, including every cycle in which no pattern runs,
``pat_strobe`` is 000 and ``pat_addr`` and ``pat_data`` are 0. The vectors of a pattern leave
without gaps, one per core cycle, from the first to the last, whatever the descriptors and loops.

Resets
------

Each of the three resets is asserted asynchronously at its pin and acts synchronously: it is
taken through a two-stage synchronizer in its own clock domain, and the domain's registers are
cleared at the clock edges that follow. The clock of a domain must therefore run while its reset
is low. The minimum low time of every reset is 400 ns, which is 40 core and receive cycles and
8 ring cycles. It covers the synchronizer, the clearing of every pipeline behind it, and the
resynchronized copy of the reset that clears the crossing into the next domain. A reset may be
asserted at any time, in the middle of any transfer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Not affected
   * - ``rst_core_n``
     - All registers of the core domain (configuration registers to their reset values), the
       running pattern, the delay line, the receive FIFO as a whole (both sides), receive valid,
       the fail-map pipeline and the self-test result. A ring request that reaches the core while
       it is in reset is answered *refused*.
     - SRAM contents, except a word whose write was in flight, which may hold the old or the new
       value. The ring frame keeps running.
   * - ``rst_rx_n``
     - The FIFO as a whole (both sides), and receive valid.
     - The pattern, which continues, and ``STATUS.FIFO error``. Compares and fail-map updates
       stop until ``LATENCY`` is written again.
   * - ``rst_ring_n``
     - The frame (``ring_sdo`` is 0), the pending request and its stored status, and both
       handshake toggles. The first ``ring_load`` after the reset returns status *no request*.
     - The core and the pattern. A request loaded before the reset may or may not be executed;
       its response is lost.

No port accepts a transfer while the logic behind it is in reset. While ``rst_ring_n`` is low,
``ring_load`` is ignored. While the core is in reset, a ring request is answered with status
*refused* and has no effect. While the receive side is in reset, ``rtn_data`` is not written into
the FIFO. After a reset ends, the first ring frame loaded, the first pattern start and the first
receive word are handled normally, from the first clock edge that follows the synchronizer
(2 cycles of that domain's clock).

Register ring
-------------

Frames
~~~~~~

A frame is 50 bits. Requests and responses use the same bit positions.

.. list-table::
   :header-rows: 1

   * - Bits
     - Request
     - Response
   * - 49:48
     - ``op``: 00 no operation, 01 write, 10 read, 11 no operation
     - ``status``: 00 no request, 01 done, 10 refused, 11 overrun
   * - 47:32
     - Word address
     - Word address of the request answered, 0 for no request
   * - 31:0
     - Write data (ignored for a read)
     - Read data; 0 for a write, a refused request or no request

On each rising edge of ``ring_clk`` with ``ring_load`` low, the frame shifts one place toward the
most significant bit, bit 0 takes ``ring_sdi``, and ``ring_sdo`` shows bit 49 of the frame. A frame
is therefore sent most significant bit first, and the response comes out most significant bit
first while the next request is shifted in. Sites on one board are daisy-chained
(``ring_sdo`` to the next ``ring_sdi``) and share ``ring_clk`` and ``ring_load``: the tester shifts
50 bits for each site and then raises ``ring_load`` for one ``ring_clk`` cycle, in which nothing
shifts.

At a rising edge with ``ring_load`` high:

1. If no request is pending, the frame becomes the chip's request (unless its op is a no
   operation), and the frame register is loaded with the response to the previous request. The
   response register then reads *no request* until the new request completes.
2. If the previous request is still pending, the new frame is not executed, and the frame
   register is loaded with status *overrun*, the new frame's address and data 0. The pending
   request completes, and its response comes out at the next ``ring_load``.

A memory access is answered inside the core six core cycles after the request reaches the
register file, or five for the pattern tables. A request therefore gets its response at the
following ``ring_load``. The least spacing between
two ``ring_load`` pulses at which a request is always complete is 16 ``ring_clk`` cycles; a frame
loaded earlier may be answered *overrun*. With a 50-bit frame the spacing of a single site is
51 cycles, so overrun only occurs when the tester loads frames faster than it shifts them.

A request is *refused* (no effect, data 0) when the address is not mapped, when a memory is
accessed while a pattern runs or the map is being cleared or the mode is not functional, when a
register other than ``CTRL`` is written while a pattern runs, when ``CTRL`` asks for an action
that is not allowed, when ``LATENCY`` is written with an illegal value or before the receive
FIFO has started, and when the core is in reset. Reads of registers are always allowed while
the core is out of reset. Register writes are allowed while the map is being cleared. A write to a
read-only register, or of ``CTRL`` with no bit set, is answered *done* and has no effect.

Register map
~~~~~~~~~~~~

Word addresses. Registers are 32 bits. Unused bits read 0 and are ignored on write, and every
field reads back as written (``BITSEL0`` to ``BITSEL2`` hold bits 29:0, ``BITSEL3`` bits 9:0, and a
``TOPO_CTRL`` field position above 10 reads back as written). The legality of ``L`` is judged on
bits 5:0 of the written word.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0000
     - ``ID``
     - R
     - 31:8 0x0A1F00, 7:0 ``DELAY_DEPTH``
     - constant
   * - 0x0001
     - ``CTRL``
     - W
     - 0 start, 1 stop, 2 clear map. Reads 0.
     - 0
   * - 0x0002
     - ``STATUS``
     - R, W1C
     - 0 running, 1 clearing, 2 receive valid, 3 receive started, 4 FIFO error (sticky, write 1
       to clear), 5 self-test done, 6 self-test fail
     - 0
   * - 0x0003
     - ``LATENCY``
     - RW
     - 5:0 round-trip latency ``L``
     - 0
   * - 0x0004
     - ``CMP_MASK``
     - RW
     - 15:0, 1 compares that data bit
     - 0
   * - 0x0005
     - ``WIN_BASE``
     - RW
     - 2:0, address bits 19:17 of the fail-map window
     - 0
   * - 0x0006
     - ``ROW_THRESH``
     - RW
     - 15:0
     - 0
   * - 0x0007
     - ``COL_THRESH``
     - RW
     - 14:0
     - 0
   * - 0x0008 to 0x000B
     - ``X_START``, ``X_LO``, ``X_HI``, ``X_STEP``
     - RW
     - 9:0 each
     - 0
   * - 0x000C to 0x000F
     - ``Y_START``, ``Y_LO``, ``Y_HI``, ``Y_STEP``
     - RW
     - 9:0 each
     - 0
   * - 0x0010 to 0x0013
     - ``BITSEL0`` to ``BITSEL3``
     - RW
     - Five-bit selects, six to a register: ``pat_addr[i]`` uses ``BITSEL[i/6]`` bits
       ``5*(i%6)+4 : 5*(i%6)``
     - identity, see Scrambler
   * - 0x0014
     - ``TOPO_CTRL``
     - RW
     - 3:0 field position ``p`` (0 to 10), 4 checkerboard, 5 row stripes, 6 column stripes,
       7 diagonals
     - 0
   * - 0x0015
     - ``SEQ_START``
     - RW
     - 7:0, first descriptor
     - 0
   * - 0x0016
     - ``FAIL_COUNT``
     - R
     - 31:0, failing compares, saturating
     - 0
   * - 0x0017
     - ``WIN_MISS``
     - R
     - 31:0, failing compares outside the window, saturating
     - 0
   * - 0x0018
     - ``FAIL_BITS``
     - R
     - 15:0, OR of all fail vectors
     - 0
   * - 0x0019
     - ``BIST_RESULT``
     - R
     - 9:0 sticky fail bit of each memory (see Memory self-test)
     - 0
   * - 0x001A
     - ``VECTOR_COUNT``
     - R
     - 31:0, vectors issued since the last start, saturating
     - 0

``FAIL_COUNT``, ``WIN_MISS`` and ``FAIL_BITS`` are cleared by a reset of the core and by the clear
map command. ``BIST_RESULT`` is cleared by a reset of the core and by a self-test start.

Memory windows
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word addresses
     - Memory
     - Data
   * - 0x0200 to 0x03FF
     - Descriptor table, 256 x 64
     - Descriptor ``d`` is at 0x0200 + 2d (bits 31:0) and 0x0201 + 2d (bits 63:32)
   * - 0x0400 to 0x07FF
     - X scramble table, 1024 x 16
     - 15:0
   * - 0x0800 to 0x0BFF
     - Y scramble table, 1024 x 16
     - 15:0
   * - 0x0C00 to 0x0FFF
     - Topology table, 1024 x 16
     - 15:0
   * - 0x1000 to 0x1FFF
     - Fail bitmap, 4096 x 32
     - One bit per DUT word, see Fail map
   * - 0x2000 to 0x23FF
     - Row fail counters, 1024 x 32
     - See Fail map
   * - 0x2400 to 0x25FF
     - Column fail counters, 512 x 32
     - See Fail map

Memory contents are not reset and are undefined at power-up. The tester writes every table
entry that a pattern uses, and clears the fail map before a pattern.

Commands
~~~~~~~~

Writing ``CTRL`` with one bit set:

- *start* loads the first descriptor from ``SEQ_START``, sets the address to
  (``X_START``, ``Y_START``), clears ``VECTOR_COUNT`` and starts the pattern. In self-test mode it
  starts the memory self-test instead. Refused while running or clearing.
- *stop* ends the pattern at once: no further vector is issued. Vectors already issued still
  retire through the fail map. Accepted at any time; without a pattern it has no effect.
- *clear map* writes 0 to every word of the bitmap and of both counter memories and clears
  ``FAIL_COUNT``, ``WIN_MISS`` and ``FAIL_BITS``. It takes 1024 core cycles, during which
  ``STATUS.clearing`` is 1. Refused while running or clearing, or outside functional mode.

Writing more than one bit of ``CTRL`` at once is refused.

``STATUS.running`` is 1 from the start until the last vector of the pattern has retired from the
fail map, which is 8 + ``L`` + 4 core cycles after the last vector leaves, or less.

Pattern generation
------------------

Descriptors
~~~~~~~~~~~

A pattern is a list of march elements, one descriptor each, executed from ``SEQ_START``
onwards in table order, with loops.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``ops``
     - Number of operations at each address, minus one (1 to 4 operations)
   * - 9:2
     - ``op[3:0]``
     - Operation ``k`` is bits ``2k+3 : 2k+2``: bit ``2k+2`` write (1) or read (0), bit ``2k+3``
       inverts the data
   * - 10
     - ``down``
     - Address order: 0 up, 1 down
   * - 12:11
     - ``mode``
     - 0 sweep, 1 hold, 2 step once, 3 load start
   * - 13
     - ``stepped``
     - 0 steps by one, 1 steps by ``X_STEP`` and ``Y_STEP``
   * - 14
     - ``compare``
     - The element's reads are compared
   * - 15
     - ``last``
     - The pattern ends after this element, unless a loop jumps back
   * - 16
     - ``loop0_begin``
     - First descriptor of the inner loop
   * - 17
     - ``loop0_end``
     - Last descriptor of the inner loop
   * - 25:18
     - ``loop0_count``
     - Inner loop: the body runs ``loop0_count`` + 1 times
   * - 26
     - ``loop1_begin``
     - First descriptor of the outer loop
   * - 27
     - ``loop1_end``
     - Last descriptor of the outer loop
   * - 35:28
     - ``loop1_count``
     - Outer loop: the body runs ``loop1_count`` + 1 times
   * - 63:36
     - reserved
     - Write 0

An element applies its operations, in order ``op[0]`` to ``op[ops]``, one vector each, at every
address that its mode visits:

- *sweep* visits the whole range: it starts at (``X_LO``, ``Y_LO``) going up or at
  (``X_HI``, ``Y_HI``) going down, steps after each address, and ends after the address at
  which X wraps.
- *hold* visits the current address once and leaves it unchanged.
- *step once* visits the current address once and then steps it once.
- *load start* sets the address to (``X_START``, ``Y_START``), visits it once and leaves it there.

The address left by one element is the current address of the next. A read vector has
``pat_strobe`` 101, a write 110. The data of a vector is the background of its physical
address (Data topology), inverted when the operation's invert bit is set. A read is compared
when its element's ``compare`` bit is set.

Loops
~~~~~

The sequencer keeps an iteration counter for each loop level, cleared at start. When an
element ends:

1. If it has ``loop0_end`` and the inner counter is below ``loop0_count``, the counter
   increments and the next element is the last descriptor executed with ``loop0_begin``.
2. Otherwise, if it has ``loop0_end``, the inner counter clears. Then, if it has ``loop1_end``
   and the outer counter is below ``loop1_count``, the counter increments and the next element
   is the last descriptor executed with ``loop1_begin``.
3. Otherwise, if it has ``loop1_end``, the outer counter clears. Then, if it has ``last``, the
   pattern ends.
4. Otherwise the next element is the next descriptor in the table (255 is followed by 0).

A loop's begin descriptor is recorded when an element with its begin bit starts, so a loop of
one element returns to itself. A loop end with no begin executed since start jumps to
``SEQ_START``. Element boundaries and
loop-backs cost no cycle, even for elements of one vector.

Address generator
~~~~~~~~~~~~~~~~~

X and Y are 10-bit. A step moves Y by ``s_y`` and carries into X, which moves by ``s_x``, where
``s`` is 1, or the axis's ``STEP`` register when the element is ``stepped``. With
``R = HI - LO + 1`` for each axis, computed modulo 1024, one step is, up:

- ``y' = y + s_y``; if ``y + s_y > Y_HI`` (11-bit sum), ``y' = y + s_y - R_y`` and Y carries.
- Only when Y carries: ``x' = x + s_x``; if ``x + s_x > X_HI``, ``x' = x + s_x - R_x`` and X wraps.

and down:

- ``y' = y - s_y``; if ``y < Y_LO + s_y`` (11-bit sum), ``y' = y - s_y + R_y`` and Y carries.
- Only when Y carries: ``x' = x - s_x``; if ``x < X_LO + s_x``, ``x' = x - s_x + R_x`` and X wraps.

All results are taken modulo 1024. With ``LO <= HI`` and a step no larger than ``R`` the address
stays in range, and a stepped sweep visits ``ceil(R_y / s_y) * ceil(R_x / s_x)`` addresses when the
range divides evenly. The limits are meant to satisfy ``LO <= START <= HI``; other values give the
results of these formulas.

Example: ``Y_LO`` = 2, ``Y_HI`` = 5, ``X_LO`` = 0, ``X_HI`` = 1, step 1, up sweep: (0,2) (0,3)
(0,4) (0,5) (1,2) (1,3) (1,4) (1,5), then X wraps and the element ends with the address at (0,2).

Scrambler
~~~~~~~~~

The logical X indexes the X scramble table and the logical Y the Y scramble table. The two
16-bit entries form ``T = {Y_table[y], X_table[x]}`` (bits 15:0 from the X table, 31:16 from the
Y table). Physical address bit ``i`` (0 to 19) is ``T[sel_i]``, where ``sel_i`` is the five-bit
field of ``BITSEL`` for bit ``i``. The reset value of the selects gives the identity map
``pat_addr = {X_table[x][9:0], Y_table[y][9:0]}``: ``sel_i`` = 16 + ``i`` for ``i`` < 10 and
``i`` - 10 for ``i`` >= 10. With tables that hold their own index, a vector's physical address is
then ``{x, y}``.

Data topology
~~~~~~~~~~~~~

With the physical address ``A``, row ``r = A[19:10]`` and column ``c = A[9:0]``, the background is

``B = TOPO[A[p+9:p]] ^ {16{m}}``

where ``TOPO`` is the topology table, ``p`` is ``TOPO_CTRL[3:0]`` (values above 10 act as 10), and
``m`` is the XOR of the enabled masks: checkerboard ``r[0] ^ c[0]``, row stripes ``r[0]``, column
stripes ``c[0]``, diagonals ``r[3:0] == c[3:0]``. The vector's data is ``B``, inverted for an
operation with its invert bit set.

Fail capture
------------

Receive path and latency
~~~~~~~~~~~~~~~~~~~~~~~~

Every rising edge of ``clk_rx`` samples ``rtn_data`` into a capture register, and the next edge
writes that word into an eight-word receive FIFO, so the FIFO runs one ``clk_rx`` edge behind
the pins. The last word before ``clk_rx`` stops therefore never enters the FIFO, and the first
word stored after a receive reset is the one sampled at the reset's last edge. Calibration of
``L`` takes up the extra cycle. After a reset
of either side, the core side starts reading two core cycles after it first sees a synchronized
write pointer that differs from its read pointer, sets ``STATUS.receive started``, and then reads
one word every core cycle. If it finds the FIFO empty (underflow), or finds six or more words
after synchronization (overflow), it sets ``STATUS.FIFO error``, clears receive valid, and
restarts the FIFO as after a reset. While ``clk_rx`` runs, ``STATUS.receive started`` rises
within 20 core cycles after a reset ends or after a FIFO error. After the FIFO has started, the
phase of ``clk_rx`` may move by up to 20 ns either way.

Each vector that leaves the output registers is written into a delay line of ``DELAY_DEPTH``
entries together with its expected data, the compare mask, its physical address and its compare
enable. The word read from the FIFO in core cycle ``t`` is compared with the vector that left in
cycle ``t - L``, where ``L`` is ``LATENCY``. The legal range of ``L`` is 4 to ``DELAY_DEPTH`` - 1;
a write of another value is refused and changes nothing.

Receive valid is set by a write of a legal ``L`` after ``STATUS.receive started`` is 1 (else the
write is refused). It is cleared by any of the three resets, by a FIFO error and by a FIFO
restart. No compare, fail-map update, counter or ``fail_flag`` acts while it is 0.

Calibration of ``L``. The phase of ``clk_rx`` and the synchronizers give a latency that can move
by one cycle after every reset, so the tester calibrates ``L`` after every reset: it clears the
map, writes 16 distinct values to 16 DUT addresses and reads them back with compare enabled, once
for each legal ``L``, reading ``FAIL_COUNT`` after each run. The right ``L`` is the one run with no
fail.

Compare
~~~~~~~

For a compared read with receive valid, the fail vector is ``(rtn ^ expected) & CMP_MASK``. A
non-zero fail vector is a failing compare. It raises ``fail_flag`` for one cycle, four core
cycles after the FIFO word was read, counts in ``FAIL_COUNT``, ORs into
``FAIL_BITS``, and updates the fail map when its address lies in the window, else counts in
``WIN_MISS``.

From release 1.1 a compare also needs ``STATUS.running`` at 1. The last vector of a pattern
meets its FIFO word in cycle ``V`` + ``L``, and ``STATUS.running`` falls in cycle
``V`` + ``L`` + 13 (Concurrent requests), so the rule removes no compare of the pattern at any
legal ``L``. Because ``LATENCY`` cannot be written while a pattern runs, the only compares that
it removes are those that meet a finished pattern's vectors again after a raise of ``L``. From
the fall of ``STATUS.running`` to the next start nothing is flagged, counted or written into the
map. Release 1.0 has no such condition.

Fail map
~~~~~~~~

The window is the 128K DUT words with address bits 19:17 equal to ``WIN_BASE``. For a failing
address ``A`` in the window, with ``w = A[16:0]``:

- Bitmap: bit ``w[4:0]`` of bitmap word ``w[16:5]`` (ring address 0x1000 + ``w[16:5]``) is set.
- The update is a *new fail* if that bit was clear before it.
- Row counter ``r = A[19:10]`` (ring address 0x2000 + ``r``): bits 15:0 count new fails,
  saturating at 65535; bit 16 is the must-repair flag, set when the count after an increment is
  above ``ROW_THRESH``, and it stays set. A ring write stores all 32 bits, and an update writes
  bits 31:17 as 0.
- Column counter ``c = A[9:0]``: word ``c[9:1]`` (ring address 0x2400 + ``c[9:1]``), half ``c[0]``
  (half 0 is bits 15:0, half 1 bits 31:16). In each half, bits 14:0 count new fails, saturating
  at 32767, and bit 15 is the must-repair flag, set when the count after an increment is above
  ``COL_THRESH``.
- A saturated count stays at its maximum, and the flag rule applies to that value.

Updates complete in the order of their vectors, one per core cycle. Two updates to the same
bitmap word, row counter or column word, in any cycles, have the same outcome as if the first
had completed before the second began: the second finds the first's bit set and is not a new
fail for the same bit.

From release 1.1 every update comes from a compare made while ``STATUS.running`` is 1
(Compare), so a ring access or a clear map accepted after it has fallen never meets an update.

Memory self-test
----------------

In self-test mode a start runs March C- on all ten SRAMs through their self-test ports, while
the pattern and the fail map stay idle. The elements, with 0 the all-zeros word and 1 the
all-ones word, are up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), one
operation per core cycle.
Each memory is addressed only below its own depth. The march runs twice: in the first pass the
two-port memories are written on port A and read on port B, in the second the other way round.
The single-port memories run the same march in both passes.

A read that differs from the expected word sets the memory's sticky bit in ``BIST_RESULT``:
bit 0 descriptor table, 1 X scramble table, 2 Y scramble table, 3 topology table, 4 to 7
bitmap 0 to 3, 8 row counters, 9 column counters. ``STATUS.self-test done`` is set at the end,
and ``STATUS.running`` falls ``L`` + 12 cycles later. ``STATUS.self-test fail`` is the OR of
``BIST_RESULT``, and ``fail_flag`` follows it in self-test mode. The self-test takes
2 x 10 x 1024 core cycles and a few more. It leaves the memories' contents undefined. Ring
accesses to memories are refused in self-test mode. The receive FIFO and ``STATUS`` bits 2 to 4
work as in functional mode, and nothing is compared.

SRAM models
~~~~~~~~~~~

The self-test is simulated on the final netlist with two sets of SRAM models. The testbench's
own models can hold a stuck-at bit in any memory and are the ones that sign-off's gate-level
runs use. The kit's functional models come from the PDK. Both follow the operation table of the
kit's macro description (no operation, read, write, write-through), and with ``A_BIST_EN`` or
``B_BIST_EN`` high the BIST pins of that port, its clock included, take the place of the
functional pins. The self-test must give the same result with either set, so it relies on none
of the differences below. Each row gives the rule that settles one of them.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Behaviour
     - Testbench model
     - Kit model
     - Rule
   * - Contents and ``DOUT`` at power-up
     - Random words
     - Unknown (X)
     - The contents are undefined. The march writes every word before it reads it, and a word
       on ``DOUT`` is compared only in the cycle after its read.
   * - ``DOUT`` after the clock
     - Changes at the clock edge
     - Changes at the clock edge, or 1.0 ns after it when the model is built with its timing
       paths
     - The word read at edge ``n`` is registered at edge ``n + 1`` and never at edge ``n``. The
       real delay (5.2 to 7.5 ns at the slow corner) is checked by static timing with the kit's
       Liberty views, not in simulation.
   * - ``DOUT`` with no read
     - Keeps the last word read
     - Keeps the last word read
     - Free. The self-test compares no word that it did not read in the cycle before.
   * - Write masks
     - Bits with a 0 in the mask keep their value
     - The same
     - The self-test writes with every mask bit set. Partial masks are used only in functional
       mode, for one half of a descriptor and for the bits of a fail-map word.
   * - Write-through (``WEN`` and ``REN`` together)
     - The written word appears on ``DOUT``
     - The same
     - The self-test never sets both.
   * - Read and write of one word on the two ports at one edge
     - The read returns the old word, and in functional mode the model reports an error
     - The read returns the old word, with no report
     - Undefined, since the macro has no conflict handling. The self-test enables one port of a
       memory per cycle, and the fail map's forwarding keeps port A off such a word (plan,
       Fail-map read-modify-write).
   * - Two writes of one word at one edge
     - The port evaluated last wins
     - The same
     - Undefined. It never happens, because the self-test enables one port per cycle and the
       fail map writes on port B only.
   * - Clock edge with every enable low
     - No access, and after the first 400 ns the model reports an error
     - No access, with no report
     - Never happens, because the wrapper's clock gate opens only for a cycle in which one of
       the macro's enables is high (plan, Memories).
   * - ``A_DLY``, ``B_DLY``
     - Ignored
     - Ignored
     - Tied high, as the macro description demands. Simulation cannot see a wrong tie, so it is
       read from the netlist.
   * - A change of ``BIST_EN``
     - The pins switch over at once
     - The same
     - Neither model checks the macro's rule of no access in the cycle before and after a change.
       ``BIST_EN`` follows ``test_mode``, which changes only while ``rst_core_n`` is low, when every
       enable is 0.
   * - Unknown ``MEN``, ``WEN`` or ``REN``
     - No access, contents kept
     - No access, contents kept
     - A real macro may change any word. Every enable is reset, so it is known from the first
       core edge of a reset. Address and data have no reset and matter only while an enable is 1.
   * - Unknown address or data
     - A write with an unknown address is dropped and a read returns X; unknown data bits are
       stored as X
     - The same
     - As for the enables. The self-test's address and data come from its own registers, which
       are loaded before the first access.
   * - Stuck-at fault
     - One bit of the named memories, chosen by plusargs
     - None
     - Fault runs use the testbench models. The kit's models run the fault-free self-test only.
   * - Timing checks
     - None
     - Setup, hold and pulse width of 1.0 ns on every pin, only when built with its timing paths
     - Placeholders, not the macro's figures. Setup, hold and pulse width are signed off by
       static timing.

With Verilator, a two-state simulator, every X above becomes a random 0 or 1 that is fixed per
seed, so both sets of models start from random contents there.

Scan
----

In scan mode (``test_mode`` = 10) every flip-flop of the design is on one of sixteen scan chains,
except the 27 plain flip-flops: the two stages of each of the twelve synchronizers (the three
reset synchronizers and those of the receive FIFO and the ring handshake), the two bits of the
shift-phase counter and the ``fail_flag`` pad register. Chain
``c`` shifts in from ``rtn_data[c]`` and out on ``pat_data[c]``, and its last register is the
pad register of ``pat_data[c]``. The chains form four groups: group ``g`` holds chains
``4g`` to ``4g+3``.

In shift (``scan_en`` = 1) the tester drives ``clk_core`` at 100 MHz. A two-bit phase counter
advances on every ``clk_core`` rising edge, and group ``g`` shifts on the edges at which the
counter read ``g`` before the edge. Each group therefore shifts at 25 MHz, on its own edge, 10 ns
after the group before it. In scan mode ``fail_flag`` is 1 while the counter reads 0 or 1, so
that the tester can tell which edge belongs to group 0: the marker rises after the edge that
brought the counter to 0 and falls two edges later. In capture it stays 1, because the counter
holds at 0 there. The counter is cleared by ``rst_core_n`` only, at once and without a clock
edge, and holds its value in capture. ``scan_en`` may change only while the counter reads 0, that is after a whole
number of four-edge rounds. In capture every group takes the same ``clk_core`` edge.

The ``clk_core`` cycle that follows the last capture edge must last at least 40 ns, one group
period, so that every chain's first bit out and next bit in get a group period, as in shift.
``scan_en`` rises within 5 ns of that capture edge, the tester drives the next scan-in bits within
4.5 ns of it, and it strobes ``pat_data`` 4.5 ns before the next ``clk_core`` edge, which is group
0's first shift edge. The first capture edge may come 10 ns after the last shift edge, with
``scan_en`` falling within 5 ns of that shift edge.

Every reset pin must be held high through shift and capture. The tester clears the phase
counter with ``rst_core_n`` before the first shift. In scan mode each domain's reset comes
straight from its pin, the receive and ring domains are clocked by the group clocks of their
regions (group 0 and group 3), ``pat_clk`` is low in shift,
and the SRAMs are disabled. Each chain's length is given in the integration notes.

Concurrent requests
-------------------

This section lists every place where two requests can meet on one register, memory word or
crossing, with the outcome, or with the rule that keeps them apart. Cycle numbers count core
cycles. Cycle ``d`` is the cycle in which a ring request reaches the register file, which is
two or three core cycles after the first ``clk_core`` edge that follows the ``ring_clk`` edge
with ``ring_load`` high. Cycle ``V`` is the last cycle in which a vector of a pattern is on the
pins.

Ring access while a pattern runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request is judged against the state of cycle ``d``, the same state that a read of ``STATUS`` in
that cycle returns. While ``STATUS.running`` is 1 the outcomes are these.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - Read of any register
     - *done*, with the register's value in cycle ``d``. All 32 bits come from that one cycle.
   * - Write of ``CTRL`` with *stop*
     - *done*. The sequencer issues no operation after cycle ``d`` + 1. Every operation issued
       up to then still leaves the pins, the last one by cycle ``d`` + 8, and retires through the
       fail map.
   * - Write of ``CTRL`` with no bit set
     - *done*, no effect.
   * - Write of ``CTRL`` with *start* or *clear map*, or with more than one bit
     - *refused*.
   * - Write of any other register, ``STATUS`` included
     - *refused*, nothing changes. A FIFO error therefore cannot be cleared while a pattern runs.
   * - Read or write of any memory window
     - *refused*.

No register, table or map word that the pattern uses can change from the ring while it runs, so
the pattern sees exactly the values of its start. The same rules hold during a self-test, which
also counts as running. *Stop* does not end a self-test.

The ring carries one request at a time. A start decoded in cycle ``d`` sets ``STATUS.running``
from cycle ``d`` + 2, and its first vector is on the pins in cycle ``d`` + 13. The next request
reaches the core at least one ring cycle and two core cycles after the answer, so no request
falls between a start and the rise of ``STATUS.running``.

``STATUS.running`` falls in cycle ``V`` + ``L`` + 13. The last fail-map write of the pattern lands
at the end of cycle ``V`` + ``L`` + 5, so a memory access accepted in the first cycle without
``STATUS.running`` finds every update of the pattern in the map.

While ``STATUS.clearing`` is 1, memory accesses, *start* and *clear map* are refused, and every
register can be read and written, ``LATENCY`` included.

Pattern tables and the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor, scramble and topology tables are read by the pattern only while
``STATUS.running`` is 1, and the ring is refused then. A ring access and a pattern read
therefore never meet on a table, and no pattern read can return a word that the ring writes in
the same run. A table write accepted in cycle ``d`` lands at the end of cycle ``d`` + 3, and its
answer leaves the core in cycle ``d`` + 5, so a pattern started by a later request reads the new
word. A ring read of a table returns the word as it was at the end of cycle ``d`` + 3.

The ring's access takes the table port ahead of the pattern's read. This order matters only if
the refusal is broken, because a pattern read in that cycle would then be lost.

Fail-map updates on one word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Updates complete in the order of their vectors, at most one per core cycle. Each update reads
port A two edges before it writes port B. Three resources are shared between updates: the
bitmap word (``A[16:5]``), the row counter (``A[19:10]``) and the column word (``A[9:1]``). Each
is matched on its own against the two updates ahead, and the outcome is always that of updates
applied one after the other.

.. list-table::
   :header-rows: 1

   * - Distance to an earlier update on the same resource
     - What the later update does
   * - 1 cycle
     - It reads port A one edge before the earlier write lands. The read is discarded and the
       earlier update's new word is taken from the pipeline.
   * - 2 cycles
     - Its port-A read would fall on the edge at which port B writes the word. Port A is not
       enabled, and the earlier update's new word is taken from the pipeline.
   * - 1 and 2 cycles (both earlier updates match)
     - The newer word, that of distance 1, is taken.
   * - 3 cycles or more
     - It reads the word that the earlier update wrote.

Two fails on one bit are counted once: the later update finds the bit set, is not a new fail,
and writes the counters back unchanged. Every in-window fail writes its row counter and column
word, new or not. For example, fails at (``r``, ``c``) and (``r``, ``c`` + 1) in consecutive
cycles, with ``c`` even and ``c[4:0]`` below 31, share all three resources, and the second
update sets its own bit and increments both counters by one more.

Port A never reads the word that port B writes at the same edge. The clear sequence and ring
accesses use the map only while no pattern runs, when no update is in the pipeline. In release
1.0 the one exception is a late raise of ``L`` (Receive FIFO and receive valid), whose updates
come after ``STATUS.running`` has fallen. A ring access to the map in the same cycle as such an
update takes the port, and the update is lost or corrupted. Release 1.1 has no such update.

Clear map
~~~~~~~~~

A *clear map* decoded in cycle ``d`` clears ``FAIL_COUNT``, ``WIN_MISS`` and ``FAIL_BITS`` at the
end of cycle ``d`` + 1. ``STATUS.clearing`` is 1 in cycles ``d`` + 2 to ``d`` + 1025. The
sequence writes one address of every map memory per cycle, from 0 up, and the last word lands at
the end of cycle ``d`` + 1025, so an access accepted once ``STATUS.clearing`` reads 0 finds zeros.
A ``LATENCY`` write accepted while the map is cleared applies to the next pattern. From release
1.1 nothing is compared in the meantime, so the map and the counts stay at 0 until the next start.

Receive FIFO and receive valid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read finds the FIFO empty, or six words or more
     - ``STATUS.FIFO error`` is set, receive valid and ``STATUS.receive started`` are cleared,
       and the FIFO restarts from empty.
   * - A FIFO error in the cycle of a write of 1 to ``STATUS`` bit 4
     - The write clears, at the end of cycle ``d`` + 1, only an error that a read of ``STATUS``
       in cycle ``d`` shows. An error raised in cycle ``d`` or later stays set, also when
       ``STATUS`` already showed one in cycle ``d``. Releases 1.0 and 1.1 clear an error raised
       in cycle ``d`` at the end of cycle ``d`` + 1. Release 1.2 keeps it.
   * - A receive reset after the phase of ``clk_rx`` has moved by up to 20 ns
     - ``STATUS.FIFO error`` keeps its value, in whichever order the core side takes the write
       side's clear and its write pointer. In releases 1.0 to 1.2 the write pointer stops at the
       edge at which the reset reaches the write side, and if the core takes the clear one edge
       after the pointer, the read side reads once more. After 12 to 20 ns of late movement,
       depending on the phase at the start, that read finds the FIFO empty and sets the error.
       Release 1.3 keeps the error as it was.
   * - A ``LATENCY`` write decoded in cycle ``d`` with a FIFO error or restart in cycle ``d`` or
       ``d`` + 1
     - The write is answered *done* and ``L`` takes the value, but receive valid stays 0.
       ``STATUS`` shows it.
   * - ``L`` raised after a pattern, release 1.0
     - A ``LATENCY`` write decoded in cycle ``d`` applies to the FIFO words read from cycle
       ``d`` + 2 on. If ``d`` + 2 - ``L`` is ``V`` or earlier, vectors of the finished pattern
       are compared once more against the words then returned, and their fails are counted and
       written into the map with ``STATUS.running`` at 0. This can only happen when ``L`` is
       raised by 15 or more and the write is decoded in cycle ``V`` + ``L`` - 2 or earlier,
       with ``L`` the new value.
   * - ``L`` raised after a pattern, release 1.1
     - The new ``L`` applies to the next pattern only. No vector of the finished pattern is
       compared again, whatever the raise and however early the write is decoded, so
       ``fail_flag``, the counts and the map keep the values that the pattern left.
   * - ``L`` raised during clear map
     - The write is answered *done*, and the new ``L`` applies to the next pattern (Clear map).

With release 1.0 the tester avoids the late raise by raising ``L`` in steps of at most 14, or by
reading ``STATUS`` once more after ``STATUS.running`` has fallen before it writes ``LATENCY``,
since one more ring request takes longer than ``DELAY_DEPTH`` core cycles. Release 1.1 needs
neither.

Resets during a transfer between clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three domains meet at two crossings, the register ring's handshake (ring and core) and the
receive FIFO (receive and core). A reset of either side of a crossing clears the crossing as a
whole, at any point of a transfer, provided the reset lasts its minimum of 400 ns.

.. list-table::
   :header-rows: 1

   * - Reset, during
     - Outcome
   * - ``rst_core_n``, a ring request in the core
     - The core answers it at its next edge in reset with *refused* and data 0, and answers
       every request that arrives while it stays in reset the same way. A memory write already
       issued may or may not land. The ring side is not reset and stays in step.
   * - ``rst_ring_n``, a ring request in the core
     - An access that the register file has begun runs to its end, and its answer is dropped. A
       memory write may land. A request not yet begun is forgotten. Both toggles are 0 when the
       reset ends, so the first request after it runs normally.
   * - ``rst_core_n``, a FIFO transfer
     - The read side clears at once and asks the write side to clear through a synchronizer. It
       holds off until the write side has answered, which needs ``clk_rx`` running. ``pat_clk``
       keeps running through a core reset for that reason.
   * - ``rst_rx_n``, a FIFO transfer
     - The write side stops writing and clears its pointer, and the read side clears a few core
       cycles later. Compares stop as receive valid falls, and updates already in the fail
       path complete. The pattern runs on.
   * - Both resets of a crossing, in any order and overlap
     - The crossing is cleared once both have ended, as after either alone.

After a reset of either side the FIFO starts again as after power-up, and receive valid stays 0
until ``LATENCY`` is written. A core reset does not reach the ring domain, and neither the ring
nor the receive reset reaches the other.

Register ring frames
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ring_load`` at the edge at which the answer to the pending request arrives
     - The request counts as answered. Its response goes into this frame and the new frame is
       executed.
   * - ``ring_load`` while a request is pending
     - *overrun*, as in Frames.
   * - ``ring_load`` high at two edges in a row
     - Two loads. The second normally finds the first's request pending, and replaces the
       response in the frame by *overrun*. The pending request completes.
   * - ``ring_load`` while ``rst_ring_n`` is low
     - Ignored.

Shift-phase counter across capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counter advances on every ``clk_core`` edge in shift and holds in capture. ``scan_en`` is
taken at each edge as it stands before the edge, like any static input.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Edge
     - Counter after it
     - Group clocked
   * - last shift edge of group 3 (counter read 3)
     - 0
     - group 3
   * - ``scan_en`` low: capture edges
     - 0
     - all four groups, on the same edge
   * - ``scan_en`` high again: first shift edge, at least 40 ns after the last capture edge
     - 1
     - group 0

``fail_flag`` stays 1 through capture and falls after the second shift edge. If ``scan_en``
changes at another count ``p``, which the tester must not do, capture holds ``p``, the marker
shows 1 for ``p`` of 0 or 1 and 0 otherwise, and the next shift starts with group ``p``. A low
``rst_core_n`` clears the counter at once, in any mode.

Counters
~~~~~~~~

``FAIL_COUNT``, ``WIN_MISS`` and ``VECTOR_COUNT`` stop at 2^32 - 1, the row counts at 65535 and
the column counts at 32767, and a saturated count keeps the flag rule of Fail map. A read of a
counter register returns its value in cycle ``d``. ``VECTOR_COUNT`` counts operations as the
sequencer issues them, so while a pattern runs it is up to six ahead of the vectors that have
been on the pins.

Order that is free
~~~~~~~~~~~~~~~~~~

The order is free, with the outcome given, in these cases:

- Writes of different registers, in any order, before a start.
- Ring writes of table and map words while no pattern runs, in any order. Each lands before its
  answer.
- The three resets, asserted and released in any order, with each held for its minimum.
