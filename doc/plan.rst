Ovada-ALPG implementation plan
==============================

Ovada-ALPG is the algorithmic pattern generator of one memory-tester site. On every edge of
the 100 MHz core clock it sends one vector (a 20-bit address, 16 bits of data and three
strobes) to the pin electronics, and it compares the data that comes back against what it
expected. Fails are written into a bitmap of the device under test (DUT) and into row and
column fail counters, which the tester reads for redundancy analysis. The chip is built flat on
IHP SG13G2, with its pad ring, ten SRAMs and staggered-clock full scan. What is seen at the pins
and in the registers is given in the interface specification. This plan explains how we build
it and derives the sizes and budgets that the flow and the sign-off use.

Units
-----

The core (``ovada_core``) contains six units. All of them run on ``clk_core`` through one of
four group clocks, except the receive FIFO write side (``clk_rx``) and the ring frame logic
(``ring_clk``).

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 52

   * - Unit
     - Memories
     - Clock
     - Job
   * - Sequencer
     - descriptor table, 1P 256x64
     - ``clk_grp[2]``
     - Steps march elements and issues one operation per cycle. The next sequential descriptor
       is read two cycles ahead, and each loop level keeps its first descriptor in a register,
       so element boundaries and loop-backs cost no cycle even for one-vector elements.
   * - Address generator
     - none
     - ``clk_grp[2]``
     - 10-bit X and Y ALUs with start, limits and step. This is a one-cycle loop. Both
       candidate next values and the wrap and carry conditions are computed in parallel from
       the current value, and the last step is a select.
   * - Scrambler
     - X and Y scramble tables, 1P 1024x16 each
     - ``clk_grp[2]``
     - Logical X and Y index their tables. The bit-select matrix picks each of the 20 physical
       address bits from the 32 table bits.
   * - Data topology
     - topology table, 1P 1024x16
     - ``clk_grp[3]``
     - A 10-bit field of the physical address indexes the table, and the word is XORed with
       the address-parity masks and the operation's invert bit.
   * - Fail capture
     - bitmap, four 2P 1024x32, with row counters 2P 1024x32 and column counters 2P 512x32
     - ``clk_grp[0]``, ``clk_grp[1]``, ``clk_rx``
     - Receive FIFO, delay line (``clk_grp[1]``), masked compare, and the fail-map
       read-modify-write with forwarding.
   * - Register ring
     - none
     - ``ring_clk``, ``clk_grp[3]``
     - Frame shift register with request and response registers on ``ring_clk``, and the
       register file with the ring memory port in the core domain.

The memory self-test (March C- over the BIST ports of all ten SRAMs) is part of the pattern
generator and runs on ``clk_grp[0]``, next to the six fail-map macros that it mostly drives.

Pattern pipeline
~~~~~~~~~~~~~~~~

The pattern path has eight register stages from the sequencer's issue to the output
registers. Edge 0 is the edge at which the sequencer issues an operation. The strobes, the
invert bit and the physical address travel alongside the data, so every field of a vector
leaves from the output registers at the same edge.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - What is registered
   * - 0
     - Operation issued. The address ALU steps, and its new X and Y are loaded into the
       address registers of the two scramble tables.
   * - 1
     - The scramble tables sample X and Y.
   * - 2
     - Table word ``T`` (32 bits) registered straight out of the macros.
   * - 3
     - Physical address from the bit-select matrix.
   * - 4
     - Topology field ``A[p+9:p]`` at the topology table's address register, and the parity
       mask bit.
   * - 5
     - The topology table samples the field.
   * - 6
     - Topology word registered straight out of the macro.
   * - 7
     - Output registers at the pads (``pat_addr``, ``pat_data``, ``pat_strobe``) and, from the
       same values, the delay-line write word.

Synthesis merges the delay line's copies of the address and of data bits 12 to 15 with their pad
registers, which are identical registers on group 3, so those pad registers also feed the delay
line (G3 netlist). The other data bits run on groups 0 to 2 and keep separate copies.

The delay line writes its entry at edge 8. After a stop, ``STATUS.running`` stays high until
the last compared vector has left the fail map (see the fail path below).

Fail path
~~~~~~~~~

Edge F0 is the edge at which a word is read from the receive FIFO into its output register.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - What is registered
   * - F0
     - FIFO output register. At the same edge the delay line's output register takes the entry
       written ``L`` cycles earlier.
   * - F1
     - Fail vector ``(rtn ^ expected) & CMP_MASK``, gated by the compare enable, receive valid
       and functional mode, with its address and the window check.
   * - F2
     - ``fail_flag_func``. Fail-map port A address and enable registers, with the match against
       the two updates ahead.
   * - F3
     - Port A samples (read of the bitmap word, row counter and column word). The ``fail_flag``
       pad register.
   * - F4
     - Read words registered straight out of the macros. Port B address, mask and enable
       registers.
   * - F5
     - Port B samples the new words (write).

``fail_flag_func`` passes the mode multiplexer into the pad register at F3, so ``fail_flag``
follows the FIFO output register by three core cycles, against the specification's limit of five.
The multiplexer stands in front of the pad register because every output must come straight from
a register, which keeps the data's place in the output window the same for every pin. The
returned word is compared straight from the FIFO output register, so its run from the west strip
and the delay line's read multiplexer share the cycle after F0. A vector that leaves at edge 7 of
the pattern pipeline in cycle ``T`` is read from the FIFO in cycle ``T + L`` and written into the
map at edge ``T + L + 6``. The register file keeps ``STATUS.running`` high for ``L + 12`` cycles
after the last vector's cycle on the pins, which covers the update path with seven cycles to
spare.

Fail-map read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every update reads port A at F3 and writes port B at F5, two edges later. Port B's address,
bit mask and enables come from registers loaded at F4. Only its data is formed in the cycle
after F4 from the read register (bit set, count incremented with saturation, must-repair flag
against the threshold). The counters count only new fails, that is updates whose bitmap bit
was still clear.

Take update k, which reads at edge r and writes at r+2. An update k+1 to the same word reads at
r+1, before k's write has landed, so its read data is stale and k's new word is forwarded from
the pipeline (distance one). An update k+2 to the same word reads at r+2, the very edge at which
port B writes it. The macro gives no defined result for a read and a write of one address at one
edge, so port A is not enabled at all (``MEN`` and ``REN`` low) and k's word is forwarded
(distance two). When both k and k+1 match, the newer word, k+1's, is taken. An update k+3 reads
at r+3 and finds k's write in the SRAM. The same rule applies separately to the row counter
(physical X) and to the column word (``c[9:1]``). Forwarding at one and two cycles is enough,
and port A never reads the word that port B writes at the same edge. The SRAM wrapper asserts
this in simulation.

The modify cycle is short at the slow corner. After the read register (about 0.35 ns) come a
three-way forwarding mux, a 16-bit saturating increment and the threshold compare, and port B
needs at most 0.97 ns of setup on ``MEN`` and ``WEN`` (its data setup is negative). About 3 ns
of logic fits in the 8 ns that remain after uncertainty and setup.

Memories
--------

Every SRAM sits behind a wrapper (``sram_1p_256x64``, ``sram_1p_1024x16``, ``sram_2p_1024x32``,
``sram_2p_512x32``). The wrapper ties ``A_DLY`` and ``B_DLY`` high, drives the macro's clock
and BIST clock pins from one clock gate (``u_clock_gate``) and holds ``MEN`` low in scan mode.

The gate's enable is the OR of the enables at the macro's pins (``A_MEN`` and ``A_BIST_MEN``,
and on a two-port macro also ``B_MEN`` and ``B_BIST_MEN``), and the gate latches it while the
core clock is low. The macro clock therefore pulses at a core clock edge when one of those
enables is high before the edge, which includes every edge at which the macro reads or writes,
and stays low at every edge with all of them low. The descriptor table, for example, is clocked
only for its stream reads during a pattern, for ring accesses and for the self-test, and in scan
mode, where every enable is held low, no macro is clocked at all. The testbench's SRAM models
report a clock edge with every enable low as an error, and a missing pulse shows up as a lost
read or write.

.. list-table::
   :header-rows: 1
   :widths: 30 8 22 14 14

   * - Role
     - Count
     - Macro size (um)
     - Area each (um²)
     - Clock to output, slow (ns)
   * - Descriptor table, 1P 256x64
     - 1
     - 784.48 x 118.78
     - 93,181
     - 5.22
   * - Scramble and topology tables, 1P 1024x16
     - 3
     - 236.80 x 336.46
     - 79,674
     - 7.19
   * - Bitmap and row counters, 2P 1024x32
     - 5
     - 685.49 x 385.37
     - 264,167
     - 7.48
   * - Column counters, 2P 512x32
     - 1
     - 685.49 x 219.77
     - 150,650
     - 6.62

Sizes are from the kit's LEF abstracts. The ten macros take 1,803,688 um² (1.80 mm²). Clock to
output is the slow-corner figure (1.08 V, 125 °C) at a 0.11 ns clock slew and a 10 fF load.
It is between 5.2 ns and 7.5 ns of the 10 ns cycle. At the worst (7.48 ns, with 5% OCV 7.85 ns)
plus 0.3 ns uncertainty and about 0.3 ns of flip-flop setup, only about 1.5 ns is left. That
is why each read is registered straight out of the macro with no logic in front of the
register, and why the read registers are placed in the channel at the macro's pin edge. The
self-test controller also registers the raw outputs of the six fail-map macros, and those
registers are placed at the macros as well. They belong to group 3, so that group's tree reaches
into both channels.

The macros' Liberty allows 0.5952 ns of slew at every input at the slow corner, 1 ns at
``BIST_EN`` and ``DLY``. The timing ECO holds each input but the clocks 0.1 ns under its limit
on the extracted routes, because the detailed route after the last ECO round is not extracted
before sign-off. On the databases of run G4, an input whose net and driver stayed the same rose
by up to 0.074 ns from the round-one route to the final one (``B_DIN[3]`` of the column
counters), so the margin covers one reroute. An input whose driver is more than 50 um away gets
a buffer at the pin instead of a stronger driver. The scramble tables need it: one write-data
register feeds the same ``A_DIN`` bit of both tables, whose pins are 277 um apart, and it is
placed beside the Y table, so the X table's branch is about 280 um of wire.

The macros ignore their functional ports while ``BIST_EN`` is high. Mode pins change only
while ``rst_core_n`` is low, which meets the macros' rule of no access in the cycle before and
after a change of ``BIST_EN``. Ring access to a memory is refused outside functional mode and
while a pattern runs.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Clock
     - Source
     - Rate
     - Drives
   * - ``clk_core``
     - south pad
     - 100 MHz
     - the four group gates and their clones, ``pat_clk``, and directly the phase counter and
       the ``fail_flag`` pad register
   * - ``clk_grp[3:0]``
     - gates ``u_grp_gate0`` to ``u_grp_gate3``
     - 100 MHz, 25 MHz in shift
     - group 0 fail channel, self-test and core reset synchronizer, group 1 delay-line pointers
       and 23 entries, group 2 sequencer, address generator, scrambler and 10 entries, group 3
       data topology, address and strobe output registers, register file and 12 entries; the
       other 3 entries are in group 0, and each ``pat_data[c]`` register is in group ``c / 4``
   * - ``clk_rx``
     - south pad at the west end
     - 100 MHz, asynchronous
     - returned-data capture registers and the FIFO write side
   * - ``ring_clk``
     - south pad
     - 20 MHz, asynchronous
     - ring frame, request and response registers
   * - ``pat_clk``
     - ``u_patclk_gate`` at the east pad, fed from the ``clk_core`` pad
     - ``clk_core`` forwarded
     - output only, low in scan shift

The group clock gates are kit integrated clock gates behind the ``clock_gate`` wrapper. In
functional, self-test and capture modes all four are open, so the groups form one balanced tree
and the core is an ordinary single-clock design. They exist for scan shift (see Modes and
scan). Below them sit the SRAM wrappers' gates and one gate per delay-line entry.

The flow clones each group gate: one clone per region for the group's registers there, and one
beside every lower gate and clock mux of the group. All clones of a gate share its enable, so in
shift they open on the same edge, and each clone's name ends in the gate's own, so that the shift
constraints find it. A group's tree thus never crosses the die behind a weak gate, and all four
groups share one trunk up to their clones.

``pat_clk`` is ``clk_core`` through its own gate, enabled in every mode but shift, and driven
out on the east side next to the data pads. It keeps running while the core is in reset,
because ``clk_rx`` is its copy returned by the pin electronics and the receive side must be
clocked while its reset is low. The outputs sit at their reset values meanwhile. The gate stands beside the
``pat_clk`` pad and takes ``clk_core`` from the ``clk_core`` pad, ahead of the tree, through a
buffer and one repeater. The outputs then lead ``pat_clk`` by as much as the tree allows, which
closes output hold at the fast corner without delay cells in the data paths (see Outputs against
``pat_clk``).

``clk_rx`` is the copy of ``pat_clk`` returned by the pin electronics, at the same frequency
and an unknown phase. Its pad is the south pad nearest the west side, and its tree stays short
because it drives only the capture registers and the FIFO write side in the west strip above
the keep-out. ``ring_clk`` drives only the ring's frame, request and response registers. Each of
the two pads drives a buffer beside it, and the clock mux of its domain stands at the centre of
the registers it clocks. Where a mux's registers lie on both sides of a macro, the flow places
one copy of the mux in each region, so that no local tree crosses the macro. The ring's
registers sit above and below the column counters' SRAM, so the ring clock mux has two copies
(run S10).

In scan mode ``clk_rx`` and ``ring_clk`` are replaced by the group clock of their region
(``clk_grp[0]`` for the receive side, ``clk_grp[3]`` for the ring) through the clock muxes
``u_rx_clock_mux`` and ``u_ring_clock_mux``. Every flip-flop is then clocked from the
``clk_core`` pad, which the tester drives.

The shift phase counter (``shift_phase``, two bits) runs on ungated ``clk_core``, and the core
reset synchronizer on group 0's clock, so that it is clocked as late as the registers it releases. It counts only
in shift, holds in every other mode, and is cleared asynchronously by the ``rst_core_n`` pin.
It is the one register with an asynchronous clear. It drives no SRAM pin and is off the chains,
and it must be cleared by the pin alone so that the tester can bring it to phase 0 in scan
mode. A register on ungated ``clk_core`` hangs on a buffer of its own, balanced like every other
branch, so an output register there is timed like the other output registers.

Clock tree
~~~~~~~~~~

The tree is built by the flow's own script in four steps.

#. Regions. The core is cut into bands inside each macro row, at the middle of the height that
   all of the row's macros cover, and into columns at the edges of the bottom macro row and at
   the gap between its two macros. Each band then holds one logic channel, and no region reaches
   round a macro.
#. Trunk. A root buffer beside the ``clk_core`` pad drives a spine up the east strip, east of
   every macro, with one node at the height of each band's loads. From each band node a rib runs
   west along the band's channel to one node per region, which drives the region's gate clones,
   through tap buffers where there are more than eight. Trunk buffers are ``sg13g2_buf_16``, and
   each node drives its children over one net, because with repeaters every 600 um the loads came
   0.2 to 0.3 ns later.
#. Local trees. Below each gate clone, lower gate and clock mux, one buffer drives a tree built
   upwards from the registers. They are cut across the longer side of their spread into groups
   of at most eight within 400 um, each with an ``sg13g2_buf_8`` at its centre, and those
   buffers are grouped the same way up to the root, each level spanning at most twice the level
   below. The stock tree builder branches by two above its clusters and came out two levels
   deeper. The registers on ungated ``clk_core`` get a ``sg13g2_buf_8`` per region in place of
   a gate clone, and each group's gate enable, which reaches every clone of the group, gets a
   buffer tree of its own.
#. Balance. Every gate clone gets a chain in front of its clock pin, of delay cells and then
   buffers, so that its latest register comes to the latest register of the whole tree, the
   target. The last cell of every chain is a buffer, so no delay cell drives a clock pin. The
   SRAM clock pins are aimed 0.2 ns early (see Hold buffers).

The ``clk_rx`` and ``ring_clk`` pads each drive a ``sg13g2_buf_16`` beside the pad, which drives
the domain's clock mux at the centre of its registers. The ``pat_clk`` gate is fed by a
``sg13g2_buf_16`` beside the ``clk_core`` pad and one repeater halfway up the east strip, ahead
of the root buffer.

In G3 the script cut the core at band heights 555, 1183, 1689 and 2104 um and at columns 582,
1288 and 1993 um (die coordinates). The trunk has 25 buffers and 91 loads (gate clones and the
buffers of ungated registers), the local trees 1,050 buffers and the gate enables 13. Balancing
aimed every load at 2.85 ns at placement and added 181 cells in two rounds.

Clock nets are routed on Metal4 and Metal5 and signals on Metal2 to Metal5, and TopMetal1 and
TopMetal2 carry only the grid and the pad connections. The floorplan check holds the top routing
layer at Metal5. The spine therefore runs up the east strip, where Metal4 is free, the ribs
cross the macros on Metal5, and the regions keep every local tree on one side of a macro row. We
judged a trunk on the top metals, between the grid's 3 um and 5 um straps. The far corner of the
core is 3.6 mm from the ``clk_core`` pad by any route, and the top metals would only take most of
the wire delay out of the spine and the ribs, about 0.5 ns on the longest branch. The budget
below closes without them, so the top metals stay with the grid.

The insertion delay is budgeted at the slow corner along the longest branch. Each part is the
slowest of its kind in the built tree's paths on the global routes.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Delay (ns)
   * - ``clk_core`` pin and pad
     - 0.46
   * - Root buffer
     - 0.18
   * - Spine to the north band node, 2.3 mm
     - 0.62
   * - Rib to the farthest region node, 1.9 mm
     - 0.43
   * - Tap buffer
     - 0.16
   * - Gate clone
     - 0.21
   * - Lower gate or clock mux
     - 0.20
   * - Local tree, three buffer levels
     - 0.54
   * - Longest branch
     - 2.80
   * - Limit of the specification
     - 3.5

No single branch has every part at its largest. On the G3 routed database with extracted
parasitics the latest register of the functional tree is 2.93 ns from the pad at the slow
corner, and in shift the latest is 3.16 ns, a ring register of group 3 behind the ring clock
mux. Skew is held to 0.6 ns within each clock domain and within each shift group. In G3 the
functional domain, SRAM clock pins included, spreads over 0.51 ns at the slow corner, and the
shift groups over 0.41, 0.35, 0.36 and 0.58 ns (own clock-tree report).

Resets
------

Each domain has its own reset pin (``rst_core_n``, ``rst_rx_n``, ``rst_ring_n``). The pin is
sampled as data by a two-stage synchronizer (``reset_sync``) on the domain's clock, and every
register of the domain uses the synchronizer output as a synchronous reset. Both assertion and
release therefore take effect at a clock edge, two or three edges after the pin changes, and
the domain's clock must run while its reset is low.

We use the reset synchronously everywhere because of the SRAMs. With an asynchronous clear, a
reset arriving just before an edge clears some registers at once while others still capture
their next value at that edge. The address registers of a macro can then read 0 while its
enable register captures 1, and the macro writes a wrong word. With a synchronous reset every
register changes only at an edge, so the macro always samples an address and an enable from the
same cycle. Registers that drive SRAM address and data pins, and the ring request address and
data, have no reset at all. The SRAM enables (``MEN``, ``WEN``, ``REN``) are reset, so an access
in flight either completes or is not issued. The interface specification (Resets) states that
outcome for the word in flight.

In scan mode each domain's reset follows its pin through a multiplexer after the synchronizer,
and the synchronizers and the phase counter are kept off the chains, so no shifted value can
reset a domain. The tester holds every reset pin high through shift and capture (interface
specification, Scan), and the capture and shift constraints hold all three at 1. Scan patterns
therefore do not exercise the registers' reset terms.

A crossing between two domains is cleared as a whole when either side's reset asserts. The receive
FIFO does it with a clear handshake: the core side holds a clear request until the receive side
has answered it, and each direction has its own synchronizer. The ring handshake takes the ring
reset into the core through a synchronizer. A core reset does not cross into the ring domain.
Instead the core side answers every request it sees while in reset with status *refused*, so the
two toggles stay in step.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must stay low until every register behind it, including the far side of each crossing,
has seen it. Pipelines clear at the first edge at which the synchronized reset is low. A
synchronizer takes up to three edges of its clock from the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Chain
     - Steps
     - Time (ns)
   * - ``rst_ring_n`` into the core side of the handshake
     - ring synchronizer 3 x 50 ns, then its core synchronizer 3 x 10 ns, then the clearing edge
     - 190
   * - ``rst_rx_n`` across the FIFO
     - receive synchronizer 3 x 10 ns, the clear register, then the core's synchronizer
       3 x 10 ns and the clearing edge
     - 80
   * - ``rst_core_n`` in the core
     - core synchronizer 3 x 10 ns, then the clearing edge
     - 40

A core reset clears the FIFO's write side through the clear handshake, which waits for the
answer and so needs no length of its own, only a running ``clk_rx``. The longest chain is
190 ns. The specification's minimum of 400 ns (40 core and receive cycles, 8 ring cycles) is a
whole number of ring cycles and leaves 210 ns of margin.

Crossings
---------

Three kinds of signal cross between domains, and nothing else does.

Receive FIFO
~~~~~~~~~~~~

The receive FIFO holds eight 16-bit words in flip-flops. The write side writes one word on every
``clk_rx`` edge into the entry that its write pointer names, and never checks for a full FIFO.
The write pointer is four bits (three address bits and a wrap bit), Gray-coded and passed to the
core side through two-stage synchronizers. The read pointer stays in the core domain, so only
the write pointer and the two clear signals cross. After a reset of either side the read side
starts two core cycles after it first sees a synchronized write pointer that differs from its
read pointer, and then reads on every core cycle.

The read side judges the fill from its own pointer and the synchronized write pointer, which
lags by the synchronizer. With the start offset of two it sees three words at its first read,
while the FIFO holds four or five, depending on the phase of ``clk_rx``. Because ``clk_rx`` runs
at the core frequency, only phase movement changes the level in operation, by one word for each
10 ns. The read side flags underflow when it finds the FIFO empty and overflow when it sees six
words or more, at which point the FIFO holds seven, so no unread word is overwritten before the
error. That leaves three words either way. The first of them takes between 0 and 10 ns of
movement, depending on the phase at the start, so the phase of ``clk_rx`` may move by 20 to
30 ns either way before an error, 50 ns in all, and by 20 ns in every case. The interface
specification (Receive path and latency) allows 20 ns. A start offset of one or three would
leave only 10 to 20 ns on one side. A simulation of the FIFO alone, with the phase of ``clk_rx``
moved by 1 ps a cycle from 40 start phases, gave errors after 20.1 to 29.9 ns of movement either
way.

The latency from the start to the next reset is constant, but the start can fall one cycle either
way, so the tester calibrates ``L`` after every reset (interface specification, Receive path and
latency).

Every path from ``clk_rx`` to ``clk_core`` and back is bounded by one core period with the
clocks' latency ignored, so that the write pointer's bits reach the first synchronizer stage
within one sampling period of each other.

A receive reset raises ``rx_clear`` at the first ``clk_rx`` edge at which the synchronized reset
is low, and the pointer is zeroed one edge later, so the read side holds before it can see the
jump. The bound does not order ``rx_clear`` against pointer bits launched at the same edge, so
the core may take ``rx_clear`` one edge after them. The released FIFO stops the pointer at the
edge that raises ``rx_clear``, and in that order a receive reset can set a FIFO error (design
review V2). Release 1.3 lets the pointer run up to the clear (Release 1.3).

Ring handshake
~~~~~~~~~~~~~~

On ``ring_load`` the ring side copies the frame into a request register and flips a request
toggle. The core side synchronizes the toggle (two stages), runs the access, puts the answer in
a response register and flips an acknowledge toggle back, which the ring side synchronizes in
the same way. The request and response registers are held stable while their toggle is
crossing, so only the toggles need synchronizers.

The core copies the request fields once per request, at the edge at which it first sees the
synchronized toggle changed, and the register file and the request stages of the units read only
that copy, the last of them two core cycles later. The ring side changes its fields only at a
``ring_load`` that finds the previous request answered, or after a ring reset has cleared the
frame and a new request has been shifted in, at least 49 ring cycles. Both come later than that
last read, so a copy taken at every core edge would give the same results at every pin. It
would, however, sample the ring's registers while they change, which is why the copy waits for
the toggle.

The round trip sets the least spacing of ``ring_load`` pulses. Loading the request and
flipping the toggle takes one ring cycle (50 ns), synchronizing into the core up to 30 ns, the
register file's decode and the memory port up to ten core cycles (100 ns), the acknowledge
synchronizer up to three ring cycles (150 ns), and loading the response one more ring cycle
(50 ns). That is 380 ns, under eight ring cycles, and the interface specification sets the
least spacing at 16 ring cycles, twice that.

A memory access is registered twice on its way to the tables: once in the register file, and
again in a request stage inside the unit that owns the memory, which the placer puts beside its
macros. The request then crosses the die in a cycle of its own. Without that stage the ring's
request address ran straight into the fail map's address registers, about 2.4 mm of wire through
five weak gates, and missed setup by 4.5 ns (run F2). The pattern tables answer five core cycles
after the register file's decode and the fail map six, inside the ten counted above.

Reset crossings
~~~~~~~~~~~~~~~

The receive side's clear crosses into the core, and the core's clear request into the receive
side, each through a two-stage synchronizer. The ring's synchronized reset crosses into the core
the same way. A reset is a level held for at least 400 ns, so a level synchronizer is enough.

Modes and scan
--------------

``test_mode`` selects functional (00), memory self-test (01) or scan (10). The value 11 behaves
as functional. In scan mode ``scan_en`` selects shift (1) or capture (0). The sign-off times four
modes: ``func``, ``mbist``, ``shift`` and ``capture``.

Every flip-flop is a scan flip-flop except 27 plain ones: the two stages of each of the twelve
synchronizers (three for the resets, four for the FIFO's write pointer, two for its clear
handshake, and the ring's request, acknowledge and reset synchronizers), the two bits of the
phase counter, and the ``fail_flag`` pad register, which carries the phase marker in scan mode.
The scan flip-flops are stitched into sixteen chains by the flow after global placement. Chains
``4g`` to ``4g+3`` form group ``g``. Each group holds about a quarter of the flip-flops, and a
chain never leaves its group. Chain ``c`` shifts in from ``rtn_data[c]`` and out to
``pat_data[c]``. The last register of chain ``c`` is the pad register of ``pat_data[c]``, which
runs on group ``c / 4`` for that reason, so that the pad needs no scan multiplexer. For bits 12
to 15 the pad register and the delay line's copy of the same bit are identical registers on
group 3, and synthesis merged each pair, so one register ends the chain, drives the pad and
feeds the delay line. The assignment of units to groups is given under Clocks.

At 48 entries the delay line alone holds 2,609 flip-flops, about half of the 5,363 scan
flip-flops, so its entries are spread over all four group clocks and the self-test moves to
group 0, next to the six fail-map macros it mostly drives. In G3 the groups hold 1,363, 1,288,
1,396 and 1,316 flip-flops, within 4.2% of a quarter, and chains in one group differ in length
by one at most (340 and 341, 322, 349, and 329).

The groups are placed without regions. We tried four regions cutting the core (the west part
below and above the middle channel, the east strip likewise), with a free global placement
first and a second one inside the regions. The global placer then ignored the macros inside a
region and put 7,994 cells over them, which the legalizer could not place (DPL-0017). Regions
cut around the macros would avoid that, but the clock tree no longer needs them: each group gate
is cloned into every region where the group has registers, so a group's skew is set by the
balanced trunk and not by where its registers lie. The chains are therefore stitched by location
inside each group wherever its registers lie, in a serpentine over 40 um bands, with the
receive-side and ring-side registers each as one run, so a chain changes functional domain at
most twice. A chain never leaves its group, so shift still needs no lockup latch.

Each chain starts with twelve delay cells on its scan-in branch. The tester launches scan-in data
at the ``clk_core`` pad edge, and the first register samples it at that edge plus the insertion
through its group gate, so without them the data would change before the register has taken it.
The scan-in hold is measured from the pad by our own report (see Timing budgets).

Staggered shift
~~~~~~~~~~~~~~~

In shift the tester drives ``clk_core`` at 100 MHz. The phase counter advances at every edge,
and gate ``g`` passes the edge at which the counter read ``g`` before the edge. Each group
therefore shifts at 25 MHz on its own edge, 10 ns after the group before it, and at most a
quarter of the flip-flops switch at any edge. In the shift constraints the group clocks are
generated clocks at the gate outputs, divided by four from ``clk_core`` with their rising edges
at 0, 10, 20 and 30 ns (``-edges {1 2 9}``, ``{3 4 11}``, ``{5 6 13}``, ``{7 8 15}``).

The scan pins of group ``g`` are timed against ``clk_grp<g>`` with a 40 ns period. Their input
and output delays are referred to the ``clk_core`` pad, where the tester's timing is defined.
The generated clocks carry the insertion delay from the pad through the gate, so a hold check
of ``rtn_data[c]`` compares the pin against the real capture edge and not against the gate
output.

Capture
~~~~~~~

``scan_en`` may change only while the counter reads 0, that is after a whole number of
four-edge rounds. In capture all four gates open on the same edge, the phase counter holds at
0, and the next shift therefore starts with group 0 again. ``pat_clk`` runs in capture, so the
pattern outputs, ``fail_flag`` and ``ring_sdo`` are timed against it as in functional mode.

The capture edge also launches every chain's first bit out, and group 0 shifts again at the next
``clk_core`` edge. Its chain tails are clocked 2.2 ns after the pin and the output pad takes
4.5 ns into 10 pF at the slow corner, 7.35 ns in all in release 1.0.3, so a strobe 4.5 ns before
a next edge 10 ns later cannot be met, and the scan-in delay cells take about 7 ns on their own. The interface specification
therefore stretches the cycle after the last capture edge to a group period (40 ns). The capture
constraints time ``pat_data`` against ``clk_core`` alone with a 4.5 ns output delay and the chain
heads' scan inputs from ``rtn_data`` with a 4.5 ns input delay, both over four periods for setup
and against the capture edge itself for hold.

Scan enable
~~~~~~~~~~~

``scan_en`` acts only in scan mode. The RTL decodes shift for the clocking logic, but the scan
flip-flops' SCE pins are added by the flow, so the stitch stage gives them a decode of their own:
``scan_en`` and ``test_mode`` = 10, a NAND3B and an inverter beside the clocking logic. With
``test_mode`` at 00, 01 or 11 every SCE pin is then held low, whatever ``scan_en`` does.

The tester may change ``scan_en`` 0 to 5 ns after a ``clk_core`` edge at the pin, and the change
must act from the next edge and not from that one. At its endpoints ``scan_en`` therefore needs
a window: it must arrive after the clock at the pin, for hold, and 5 ns less than a period after
it, for setup. The clock comes about 1.3 ns after the pad edge at the clock gates and 2.3 to
2.9 ns at the registers, at the slow corner, and about 45% of that at the fast one. The windows
measured from the pad edge at the slow corner are these.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Earliest arrival (hold at the fast corner, 0.45 ns of margin)
     - Latest arrival (setup at the slow corner)
   * - 92 clock-gate enables
     - about 3.6 ns (slow-corner equivalent)
     - 5.9 ns
   * - 5,363 SCE pins
     - about 4.7 ns
     - 6.4 ns
   * - phase counter and ``fail_flag`` register (3)
     - about 4.7 ns
     - 6.9 ns

The 0.45 ns of hold margin is the most by which the placement estimate has missed extracted
hold. The pad itself takes 0.2 ns rising and 1.0 ns falling at the slow corner, so a window of
1.7 ns for the SCE pins leaves under 1 ns for the spread of the tree. We build the distribution
for these windows in the stitch stage.

* A ``sg13g2_buf_8`` beside the pad drives a trunk to the clocking logic, where a receiver, one
  ``sg13g2_dlygate4sd3_1`` (0.63 ns slow, 0.28 ns fast) and a ``sg13g2_buf_4`` feed the RTL's
  decode and our own. The delay cell is what puts the gate enables after the clock.
* The gate enables reach their 92 gates through one tree per group from a ``sg13g2_buf_8``
  beside the RTL's enable gate, built by the clock-tree stage.
* The SCE decode drives a ``sg13g2_buf_16`` and an H-tree over the core: level 0 at the core's
  centre, each node driving the centres of the quarters of its square that hold SCE pins, and
  leaf buffers (``sg13g2_buf_2``) over at most eight pins within 150 um under the nodes of level
  3. Every pin is reached through the same levels over wires of about the same length, so the
  far pins come little later than the near ones. Nodes that fall on a macro move to the nearest
  free point.
* The delay cell is ``dont_touch``, so that setup repair cannot take it out.

Before the clock tree the register clocks are ideal, so every path from ``scan_en`` shows a
setup miss of up to 3 ns that the tree removes. Placement therefore leaves their setup to the
repair after the clock tree. The phase counter and the ``fail_flag`` register sit next to the
decode, so the trunk reaches them too early at the fast corner, and the hold repair after the
clock tree puts a delay cell in front of each.

Phase marker
~~~~~~~~~~~~

The tester must know which edge belongs to group 0. In scan mode ``fail_flag`` is high while the
phase counter reads 0 or 1, so in shift it rises after the edge that brings the counter to 0 and
falls two edges later. In capture the counter holds at 0 and the marker stays high. The
``fail_flag`` pad register takes the counter's next value on every ``clk_core`` edge, so the
marker changes at the same edge as the counter. It is launched by ``clk_core`` and goes through the output pad (4.9 ns at
the slow corner into 10 pF), so it cannot be valid 4.5 ns before the next ``clk_core`` edge. We
time it over two ``clk_core`` periods (a multicycle path of two on the ``fail_flag`` port in shift
only). The tester therefore strobes the marker 4.5 ns before the second ``clk_core`` edge after
the one that changed it. The marker is two edges wide for that reason: a one-edge marker would
already show its fall at that strobe at the fast corner, where the pad takes about 1.5 ns.

Pads
----

The chip has 89 pads: 69 signal pads, two reserved analog pads, six core VDD, six core VSS and
three each of IOVDD and IOVSS. Outputs use ``sg13g2_IOPadOut16mA``, inputs ``sg13g2_IOPadIn``,
and the reserved pads ``sg13g2_IOPadAnalog`` with no core connection.

.. list-table::
   :header-rows: 1
   :widths: 10 52 26 12

   * - Side
     - Signal pads
     - Supply pads
     - Total
   * - North
     - ``pat_addr[19:0]``
     - VDD, VSS, IOVDD, IOVSS
     - 24
   * - East
     - ``pat_data[15:0]``, ``pat_strobe[2:0]``, ``pat_clk``
     - VDD, VSS, IOVDD, IOVSS
     - 24
   * - West
     - ``rtn_data[15:0]``
     - 2 VDD, 2 VSS
     - 20
   * - South
     - ``clk_core``, ``rst_core_n``, ``rst_rx_n``, ``ring_clk``, ``rst_ring_n``, ``ring_sdi``,
       ``ring_sdo``, ``ring_load``, ``test_mode[1:0]``, ``scan_en``, ``fail_flag``, and at the
       west end the two reserved pads followed by ``clk_rx``
     - 2 VDD, 2 VSS, IOVDD, IOVSS
     - 21

Every side has at least one core VDD and one core VSS pad. On the east, south and west sides
each VSS pad sits in the slot next to a VDD pad. On the north side the VDD pad is the sixth from
the west and the VSS pad the sixth from the east, each between groups of five address pads, so
that the address bits stay in order. Measured counterclockwise along the core edge from its
south-west corner (8.33 mm round), the VDD pads stand at 0.43 and 0.84 mm (south), 2.80 mm
(east), 5.79 mm (north), and 7.23 and 8.30 mm (west). The longest stretch without a VDD pad is
3.0 mm, between the east and the north pad, against 1.39 mm on average. The sign-off IR check
feeds the grid from these pads, so its figures (see Power) include this spread.

Floorplan
---------

Die and core
~~~~~~~~~~~~

The die is square, and the core side is set so that standard cells and SRAMs fill 53% of the
core area less the keep-out. The outline was fixed at RTL freeze (commit a28c08b) from the
frozen netlist after scan insertion, whose standard cells cover 471,604 um². Before that
netlist existed, the outline was planned from a stand-in of 30,000 cells at 20.7 um² each
(0.621 mm², a core side of 2,148 um), and the measured area replaced it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - SRAM area (ten macros)
     - 1.804 mm²
   * - Standard-cell area of the frozen netlist after scan insertion
     - 0.472 mm²
   * - Keep-out, 200 x 200 um
     - 0.040 mm²
   * - Core area, (1.804 + 0.472) / 0.53 + 0.040
     - 4.333 mm²
   * - Core side, on the 0.48 um site grid
     - 2,081.28 um
   * - Core ring, pad and seal-ring margin per side, 40 + 180 + 140 um, on the 30.24 um grid
     - 362.88 um
   * - Die side, 2,081.28 + 2 x 362.88
     - 2,807.04 um
   * - Pad slots per side, (2,807.04 - 2 x 140 - 2 x 180) / 80
     - 27

The margin per side is the core ring (40 um, see Power), the pad (180 um, the corner cells are
180 x 180 um), and 140 um outside the pads for the 70 um bond pads and the 70 um seal-ring
offset. The core offset is rounded up to 30.24 um, the least common multiple of the site width
and the row height. The busiest side needs 24 of the 27 slots, so the core sets the die and not
the pads.

Size in cells
~~~~~~~~~~~~~

With ``DELAY_DEPTH`` at 48, the top of its range, synthesis gives 23,707 standard cells and the
routed chip 31,619 in G6, 319 of them spare cells (31,294 in G4). Both count every standard cell, with pads, pad fillers, filler cells and
macros left out: the synthesis figure from the synthesis statistics, the routed one from the
final DEF.

.. list-table::
   :header-rows: 1

   * - Cells
     - Synthesis
     - Routed
   * - Logic gates
     - 16,116
     - 16,116
   * - Flip-flops
     - 5,390
     - 5,390
   * - Integrated clock gates
     - 63
     - 149
   * - Buffers
     - 2,136
     - 7,772
   * - Delay cells
     - 0
     - 701
   * - Tie cells
     - 2
     - 973
   * - Antenna diodes
     - 0
     - 163
   * - Total
     - 23,707
     - 31,264

The logic is the same in both. The flow adds the clock trees and their gate clones, repair
buffers, the delay cells of the clock balance, the hold repair and the scan-in branches, tie
cells placed near their loads, and the antenna diodes. The
routed cells cover 612,509 um², and with the macros they fill 55.8% of the core (G6 sign-off).
The requirements' figure of about 30,000 cells is an estimate. No logic was added to reach it and
none was cut.

Macro rows
~~~~~~~~~~

The macros cannot be rotated by 90 degrees and have all their pins on their bottom edge, so they
stand in rows with their pin edges facing logic channels. Every macro keeps a 20 um halo free of
standard-cell rows for its pin escapes. The sketch below is not to scale. Coordinates are in um
from the core's southwest corner.

.. code-block:: text

   +-----+--------------------------------------+-----------------+ 2148
   |     | north strip, address registers       |                 |
   |     +--------------------------------------+                 | 2088
   |     | descriptor       X table    Y table  |                 |
   |     | pins down                            |  topology table |
   |     +--------------------------------------+                 | 1752
   |     | channel 2                            |                 |
   |     | sequencer, address generator,        |   east strip    |
   |     | scrambler, counter logic             |                 |
   |west +--------------------------------------+  data and       | 1474
   |strip| row counters     column counters     |  strobe output  |
   |     | pins up                              |  registers      |
   |FIFO +--------------------------------------+                 | 1089
   |and  | gap                                  |                 |
   |rtn  +--------------------------------------+  delay line     | 1049
   |data | bitmap 2         bitmap 3            |                 |
   |     | pins down                            |                 |
   |     +--------------------------------------+                 | 663
   |     | fail channel                         |                 |
   |     | compare, bitmap logic                |                 |
   |     +--------------------------------------+                 | 385
   +---+ | bitmap 0         bitmap 1            |  ring, reset    | 200
   |kee| | pins up                              |  and test logic |
   |out| |                                      |                 |
   +---+-+--------------------------------------+-----------------+ 0
   0  200 220                                  1678             2148

Heights from south to north:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Band
     - Height (um)
     - y range (um)
   * - Bitmap 0 and 1, pins up
     - 385.4
     - 0 to 385.4
   * - Fail channel
     - 277.7
     - 385.4 to 663.1
   * - Bitmap 2 and 3, pins down
     - 385.4
     - 663.1 to 1048.5
   * - Gap between the backs of two rows, two halos
     - 40
     - 1048.5 to 1088.5
   * - Row and column counters, pins up
     - 385.4
     - 1088.5 to 1473.8
   * - Channel 2
     - 277.7
     - 1473.8 to 1751.5
   * - Descriptor and scramble tables, pins down
     - 336.5
     - 1751.5 to 2088.0
   * - North strip
     - 60
     - 2088.0 to 2148

The macro rows take 1,492.6 um of the 2,148 um core, which leaves 655.4 um. After the gap and
the north strip the two channels share 555.4 um equally. Putting bitmap 0 and 1 on the south
edge, beside the keep-out rather than above it, is what makes this room. The column counter
macro (219.77 um high) aligns its pin edge with the row counters', and the 165 um below it is
free for cells. Above the descriptor table (118.78 um high) the north strip widens to 278 um.

Across the core, the macro column runs from the keep-out's east edge plus one halo (220 um) to
one halo short of the east strip (1,678 um). That is 1,458 um for two 685.49 um macros, which
sit at its two ends with 87 um between them. The top row (784.48 + 2 x 236.80 = 1,258 um) puts
the descriptor table at the west end and the scramble tables at the east end, 40 um apart. The
west strip is the 220 um west of the macro column, with the keep-out in its bottom 200 um.

Channel widths
~~~~~~~~~~~~~~

A channel must hold the registers at the macro pin edges on both sides, the halos and the nets
that run along it. Metal3 and Metal5 run horizontally at a 0.42 um pitch, 4.8 tracks per um of
channel height, and we plan on half of them. The macros block only Metal1 to Metal4, so Metal5
over the neighbouring macro rows takes any overflow.

* The fail channel faces four bitmap pin edges. The registers on each edge (about 200
  flip-flops and their logic, some 25,000 um² per 685 um edge at 60% density) need about 60 um
  on each side, and the two halos 40 um. Along the channel run the self-test buses of the six
  two-port macros (about 100 nets), the bitmap address, mask and write data shared by the four
  macros (about 100), and the returned data, fail address and enables (about 50). These 250 nets
  need about 105 um, and the total is about 265 um of the 277.7 um.
* Channel 2 faces the two counter macros from below and the descriptor and scramble tables
  from above. Along it run the self-test buses (about 150 nets), the vector from the sequencer
  through the scrambler to the east strip (about 90), the counter updates from the fail path
  (about 40) and the ring memory port (about 80). After about 110 um of pin registers and 40 um
  of halos, 128 um remain, which hold about 300 of the 360 nets, so about 60 of them run on
  Metal5 over the macro rows.
* The gap between the backs of bitmap 2 and 3 and the counters carries no pins. It is the two
  halos and holds the Metal5 straps of the macro grid.
* The north strip carries the 20 address output registers under their pads and the nets that
  bring the address from the east strip.

Strips
~~~~~~

The macro rows block Metal1 to Metal4, and Metal5 runs horizontally, so every vertical
connection between the channels goes through the two strips.

The east strip is 450 um wide over the full height. It holds the topology table (one halo in
from its west edge, level with the scramble tables), the data and strobe output registers under
the east pads, the delay line at the height of the fail channel,
the vertical wiring between the channels, and at its south end the ring, reset and test logic
near their pads. Its width is set by the delay line. At 32 entries that is 1,696 flip-flops
(0.108 mm²) with its entry gates and read multiplexer, about 0.13 mm² of cells and 0.22 mm² at
60% density, which is 450 um across the fail channel and the macro edges beside it (about
480 um). At 48 entries it grows to about 730 um of the strip's height and still fits.

The west strip holds the returned-data capture registers and the receive FIFO next to the west
pads, and opens into the fail channel. The ``clk_rx`` net comes up from its south pad through
the halo between the keep-out and bitmap 0.

The southwest core corner is a 200 x 200 um keep-out for the process monitor and temperature
sensor. It has no cells, no routing and no straps, and the two reserved pads are beside it on
the south side.

The macro placement script finds the macros by query and places them by these relations. The
floorplan is judged at global placement and global route.

Placement by unit
~~~~~~~~~~~~~~~~~

The picture shows the placed database of run G6 with every standard cell coloured by its unit,
beside the routed chip in the README. Synthesis flattens the hierarchy, so only the registers
and clock gates keep their unit in their instance names (5,184 of the 29,060 cells). Every other
cell is given the unit that most of its neighbours on signal nets have, repeated until nothing
changes, and nets with more than 16 pins are left out of that count. 129 cells end without a
unit. ``make records`` draws the picture (``scripts/unit_picture.tcl`` and
``scripts/unit_picture.py``).

.. image:: ../runs/placement.png
   :alt: Placed cells of run G6 coloured by unit

The table and the comparison below were made on the placed database of G4, before the spare
cells and the bond-pad load, and were not repeated on G6. In G6, of 29,437 cells, 449 end
without a unit, and the counts moved most for the ring (1,416 against 1,269), the output
registers (393 against 326) and the topology logic (485 against 561). The picture shows the
same arrangement of the units.
The table gives where each unit's cells stand, as the 10th to 90th percentile of their centres
in um from the core's southwest corner. In G4 the fail channel spans y = 385 to 627, the row and
column counters 1,055 to 1,440, channel 2 1,440 to 1,682 and the top macro row 1,682 to 2,019.
The east strip begins at x = 1,631, the east edge of the macro column.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - x (um)
     - y (um)
   * - Sequencer
     - 6,394
     - 315 to 952
     - 1,552 to 1,986
   * - Address generator
     - 682
     - 822 to 1,064
     - 1,971 to 2,066
   * - Scrambler
     - 2,467
     - 1,033 to 1,450
     - 1,555 to 1,786
   * - Data topology
     - 561
     - 1,414 to 1,811
     - 1,544 to 1,654
   * - Output registers
     - 326
     - 1,071 to 1,914
     - 928 to 1,956
   * - Register ring, resets and clocking
     - 1,269
     - 1,023 to 1,417
     - 1,128 to 1,567
   * - Self-test
     - 2,300
     - 578 to 1,372
     - 421 to 1,484
   * - Receive FIFO
     - 1,044
     - 57 to 222
     - 1,302 to 1,495
   * - Delay line
     - 9,532
     - 1,662 to 2,034
     - 1,034 to 1,775
   * - Compare
     - 740
     - 864 to 1,497
     - 1,503 to 1,877
   * - Bitmap and counter logic
     - 3,616
     - 564 to 1,273
     - 512 to 1,574

The pattern path follows the plan up to the output registers. The sequencer fills the west half
of channel 2 and the north strip above the descriptor table, the address generator sits in the
north strip next to it, and the scrambler and the topology logic stand in channel 2 under the X
and Y tables and the topology table. The self-test logic and the bitmap and counter logic sit at
the pin edges of their macros in the fail channel and channel 2.

Three parts of the data flow are placed elsewhere than planned. Only 4 of the 20 address output
registers are in the north strip under their pads. The other 16 stand at the east end of channel
2 next to the scrambler (x = 1,528 to 1,909, y = 1,531 to 1,905 in the routed database), so the
address travels to the north pads after the register. G4's worst output path (``pat_addr[3]``,
1.711 ns in func) still has room for that route.

The register ring stands below the column counters and in channel 2, about 1,100 um north of its
pads on the south edge, and not at the south end of the east strip. Its memory port runs along
channel 2 to the SRAMs, which most likely pulls it there. In capture the path from the
``ring_load`` pad to the ring's frame registers is the worst setup path of G4 (0.139 ns).

The fail path lies higher than planned. The receive FIFO is in the west strip level with the
counters, the delay line fills the east strip from the counters up to the top macro row instead
of standing level with the fail channel, and the compare logic follows it into channel 2. The
returned data therefore crosses the chip along channel 2, and the bitmap addresses and fail
flags come back down through the strips to the bitmaps in the fail channel. G4 meets setup on
all of these paths.

Spare cells
~~~~~~~~~~~

The chip carries spare cells, so that a late fix can be made in the metal layers alone. The
spare stage runs after the chains are stitched and before detailed placement. It places clusters
of eleven cells, each with what a small logic fix needs:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied to
   * - ``sg13g2_nand2_1``
     - 2
     - high
   * - ``sg13g2_nor2_1``
     - 2
     - low
   * - ``sg13g2_inv_1``
     - 2
     - low
   * - ``sg13g2_mux2_1``
     - 1
     - low
   * - ``sg13g2_sdfrbpq_1``, the chains' scan flip-flop
     - 1
     - low, so it is held in reset with its clock low
   * - ``sg13g2_tielo``
     - 2
     - none
   * - ``sg13g2_tiehi``
     - 1
     - none

Each tie cell drives at most eight inputs, the kit's fanout limit, and is free for a fix that
needs a constant. With its clock tied, the spare flip-flop is no clock sink and stays off the
chains. The count is about 1% of the routed chip's cells. Repair and the clock trees add about a
fifth to the cells at stitching (25,540 there, 31,294 routed in G4), so the stage aims at 1.2%
of its own cell count, which gives 28 clusters.

The clusters stand on a square grid over the core. The rows are already cut around the macros,
their halos and the keep-out, so a grid point counts only where the cluster's 37.9 um fits
inside one row. The stage starts from the pitch that gives one point per cluster over the whole
core and shrinks it in steps of 2% until enough points are left. On the G4 sources this is a
7 x 7 grid at a pitch of 297 um, whose 29 usable points lie in the channels and strips: 29
clusters and 319 cells, 4,157 um². The integration notes list them.

The gates and ties are dont_touch, so repair does not resize, buffer or remove them. The
flip-flops are left free, because a dont_touch flip-flop stops the clock tree builder. Detailed
placement legalizes the clusters with the other cells, and moved no spare cell more than
7.6 um. Utilization at placement went from 55.2% (G4) to 55.3%.

Routing layers
~~~~~~~~~~~~~~

The stack is Metal1 to TopMetal2. Inside the core, signals and clocks use Metal1 to Metal5, with
Metal1 kept to the cells' own pins, and clock nets preferred on Metal4 and Metal5. TopMetal1 and
TopMetal2 belong to the grid and to the ring, because their straps and the over-the-macro grid
leave no continuous tracks between them. The only signal wires above Metal5 are the 69 links
from a signal pad to its bond pad, which the pad ring draws on TopMetal2. The floorplan check
holds every routed net to this rule (core nets up to Metal5, pad nets up to TopMetal2) and also
fails when the flow's settings let signals above Metal5.

Antenna diodes at the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's antenna check is OpenROAD's ``check_antennas``, which judges the routes by the
technology LEF's rule and sees of an SRAM only what the SRAM's LEF states. The kit's antenna deck,
run on the GDS with the SRAMs' own metal and gates, counts a net as protected once any diode or
driver joins it, on whatever layer. A stricter copy of that deck, which
``scripts/antenna_strict.py`` writes from the kit's at run time, counts each layer's ratio until a
diode of more than 0.16 um² (a driver's diffusion counts) joins the gate through that layer or
the layers below. On release 1.0.3's GDS (run B2) it marks three SRAM inputs over the ratio
of 220 that may stand against the deck's 200: ``B_ADDR[8]`` (271.8) and ``A_ADDR[6]`` (263.2)
of bitmap 2 and ``B_BIST_ADDR[0]`` of bitmap 0 (247.2), from Metal2 up, and five more inputs
between 200 and 220 (four of SRAMs, one of a NAND2); the deck marks each input at two gate
polygons. Nearly all of each ratio is Metal2 (270.9 of 271.8 on the worst), which joins the gate
to no driver or diode through that layer or the layers below.

Which nets break the rule depends on the route, so the flow protects every pin at the SRAMs'
edges rather than the nets that fail (``flow/scripts/macro_diodes.tcl``). Each SRAM input, and each
cell input that an SRAM output drives, gets an ``sg13g2_antennanp`` of its own, joined to its net:
2,952 pins (2,456 SRAM inputs and 496 gates). The global routing stage puts them before the first
route, an input's diode across the 20 um halo from its pin and a gate's beside its cell, legalizes
them with the rest and then makes them FIRM, so that the later stages' legalization leaves them in
place. The timing rounds insert buffers at SRAM pins and move or replace gates, so the antenna
stage gives a new diode, on the nearest free site, to every pin that no longer has one within
reach (80 um from an SRAM input, 30 um from a gate) and routes those nets again. Each of the two
stages, and the ECO's antenna stage, which may add no cell, stops on a pin without a diode within
reach. The own checks run the strict deck on the final GDS of the released chip and of the ECO
(``make antenna-strict``), and fail on a ratio over 220 or on a marker of any other antenna rule.

The antenna stage's rounds of ``repair_antennas`` and detailed routing then mend the rest, as
before, in up to ten rounds. A net that still breaks the rule at the start of a later round is
routed afresh with its diodes, and an input that still breaks it after two rounds gets a
``sg13g2_buf_8`` of its own in front of it, on the free site nearest to it: the long net then ends
on the new buffer's input, whose gate divides the ratio (0.7254 um² against 0.2132 for a
``sg13g2_buf_2``), and no other cell moves. In development builds E6 to E8 a 435 um net down the
channel between bitmaps 2 and 3 reached a ``sg13g2_buf_2`` input with a Metal2 ratio of 385 in
every round, since each new diode joined it through Metal3. Sizing that buffer up in place left
its output net open in runs G15 and G16 (run record G17).

The diodes beside the gates add 1.1 fF each to the SRAM outputs' nets, some of which already ran
near the outputs' 64 fF limit at the slow corner. In the first development build with the diodes
(run E5) one output read 65.12 fF at sign-off. The slow session of each timing round therefore
buffers every SRAM output that reads over 85% of its limit on the extracted routes, as it buffers
an over-limit driver: a ``sg13g2_buf_8`` beside the pin takes the long net.

Timing budgets
--------------

All setup checks use the slow corner (1.08 V, 125 °C) and hold checks the fast corner as well,
with 5% OCV, 0.3 ns setup uncertainty and 0.05 ns hold uncertainty. The SRAM fast-corner models
are characterized at -55 °C, while the standard-cell and pad models are at -40 °C.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Path
     - Budget
     - Derivation
   * - SRAM read to its register
     - 10 ns cycle
     - 7.48 ns x 1.05 + 0.3 + 0.3 setup = 8.45 ns at worst (2P 1024x32), about 1.5 ns left for
       the wire. Registered straight out of every macro.
   * - Pattern outputs and ``fail_flag``
     - 4.5 ns before the next ``pat_clk`` edge at the pin, 0 ns hold
     - See below. In G3, 1.63 ns setup slack at the slow corner and 0.19 ns hold slack at the
       fast corner on the routed database, with ``pat_clk`` fed from the ``clk_core`` pad.
   * - ``rtn_data``
     - input delay 4.5 ns against ``clk_rx``, 0 ns minimum
     - Setup leaves about 5 ns. Hold binds, see below.
   * - Ring pins
     - 20 ns against ``ring_clk`` (50 ns)
     - Setup slack over 20 ns. Input hold as for ``rtn_data``.
   * - Static control inputs
     - 5 ns input delay against ``clk_core``
     - ``test_mode``, ``scan_en`` and the reset pins, which go into synchronizers or are
       static. The pad and wire take about 1 ns of the 5 ns left.
   * - Scan pins in shift
     - 40 ns against ``clk_grp<g>``, referred to the ``clk_core`` pad
     - Slack of tens of nanoseconds, hold as for ``rtn_data``. The other outputs are timed
       against the group clock of their registers.
   * - Phase marker in shift
     - two ``clk_core`` periods
     - Multicycle path, see Phase marker.
   * - Insertion delay, skew
     - at most 3.5 ns, 0.6 ns per domain and per shift group
     - See Clocks.

Outputs against ``pat_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data and ``pat_clk`` both start at the ``clk_core`` pad. From the pad's output the data goes
through the tree to an output register (the lead ``a``), through the register and its output
buffer (``q``) and through its own pad (``P_data``). ``pat_clk`` goes through the tap buffer,
the repeater and its gate (``g``) and through the ``pat_clk`` pad (``P_clk``). The data therefore
changes at the pin ``d = a + q + P_data - g - P_clk`` after the ``pat_clk`` edge. It must change
at least 0.05 ns after that edge (0 ns hold and the hold uncertainty) and at most
10 - 4.5 - 0.3 = 5.2 ns after it. The setup check takes the late data and the early clock at the
slow corner, and the hold check the early data and the late clock at the fast corner. The pad
into the 10 pF board load is much slower than anything inside, and its rise is slower than its
fall, so at the fast corner a falling output overtakes the rising ``pat_clk`` by half a
nanosecond. For ``pat_addr[18]``, the output with the least hold slack, on the global routes:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Term
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``a``, pad output to the output register
     - 2.30
     - 1.03
   * - ``q``, register and output buffer
     - 0.59
     - 0.22
   * - ``P_data``, output pad (rise slow, fall fast)
     - 4.55
     - 1.46
   * - ``g``, tap buffer, repeater and gate
     - 0.69
     - 0.38
   * - ``P_clk``, ``pat_clk`` pad (rise)
     - 4.17
     - 1.98
   * - ``d``, data change after the ``pat_clk`` edge
     - 2.58
     - 0.35
   * - Slack
     - 2.62 (setup)
     - 0.30 (hold)

Only ``a`` depends on where ``pat_clk`` is tapped, and at the fast corner ``a`` is about 0.45 of
its slow-corner value. With ``a`` taken at the slow corner, the hold slack at the fast corner is
then about 0.45 ``a`` - 0.73 ns and the setup slack at the slow corner about 4.92 - ``a`` ns.
Hold needs ``a`` of at least 1.6 ns. A tap 0.8 ns ahead of the latest register, as in the second
full pass, missed hold by 0.21 ns. Both slacks would be equal, at about 1 ns, with ``a`` = 3.9 ns,
but ``a`` cannot exceed the insertion delay less the pad, about 2.3 ns, and a later output
register would break the insertion limit. The tap is therefore at the ``clk_core`` pad itself,
the earliest point, and the data lands 0.3 ns inside the window at the fast corner and 2.6 ns
inside it at the slow corner. The output with the least setup slack, ``pat_data[1]``, keeps
1.99 ns, because its register is farther from its pad. On the G3 routed database the sign-off
finds 0.19 ns of output hold slack at the fast corner (``pat_data[3]``), 0.43 ns at the typical
corner, and 1.63 ns of setup slack at the slow corner (``pat_addr[3]``). Delay cells in the 40
output paths could move the data towards the middle of the window, at the cost of as much setup
slack.

Inputs against ``clk_rx``
~~~~~~~~~~~~~~~~~~~~~~~~~

Returned data settles at the pin at most 4.5 ns after the ``clk_rx`` edge that launched it. The
input pad adds up to about 0.9 ns at the slow corner, and the capture edge is delayed by the
``clk_rx`` insertion, so setup has about 5 ns to spare. Hold is the binding check. The data can
change at the pin at the edge itself and reaches the register through the pad in 0.05 to 0.3 ns
at the fast corner, while the ``clk_rx`` pad, mux and tree take about 0.6 to 0.8 ns. Each of the
16 bits gets one to three delay cells (``sg13g2_dlygate4sd3_1``, 0.27 ns fast, 0.6 ns slow), at
most 48 cells and under 800 um², which costs at most 1.8 ns of the setup margin. The ring inputs
are treated the same way.

Delay line and round trip
-------------------------

The delay line is a circular buffer of ``DELAY_DEPTH`` entries in flip-flops. Every core cycle
it writes the outgoing vector's expected data, compare mask, physical address and compare enable
(53 bits). Each entry has its own clock gate, so only one entry's flip-flops toggle per cycle.
The entry read for the compare is the one written ``L`` cycles earlier.

The legal range of ``L`` is 4 to ``DELAY_DEPTH`` - 1. At ``L`` = 0 the compare would read the
entry being written. No real round trip is shorter than about six cycles, because the output
pad, the capture register, the FIFO write and the three or four words held in the FIFO already
add up to that, so the floor of 4 never excludes a usable value.

Depth sets the longest round trip and never the throughput, and it is the main area knob.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - ``DELAY_DEPTH``
     - Largest ``L``
     - Largest ``L`` in time
     - Flip-flop area (mm²)
   * - 16
     - 15
     - 150 ns
     - 0.054
   * - 32 (planned)
     - 31
     - 310 ns
     - 0.108
   * - 48
     - 47
     - 470 ns
     - 0.162

About 60 ns of ``L`` is spent inside the chip, so at the planned depth the pin electronics and
the DUT may take up to about 250 ns. Each 16 entries add about 0.06 mm² of cells with their
gates and read multiplexer, and about 2,500 cells and 850 flip-flops at synthesis (depth sweep
S16, S32, S48). ``DELAY_DEPTH`` is 48, the deepest that the specification accepts, which gives
the pin electronics and the DUT the longest round trip (``L`` up to 47, about 410 ns outside the
chip). Its size is given under Size in cells.

Power
-----

Supply and IR budget
~~~~~~~~~~~~~~~~~~~~

Static IR drop must stay under 2% of the supply per rail at 1.25 times each mode's workload
power. Drop scales with current, so this is 2% / 1.25 = 1.6% at the workload's own power, or
19.2 mV at 1.2 V. The chip is flat with no hierarchy below it, so the whole limit belongs to the
chip and nothing is shared out between levels. The two workloads are the functional run (a
sustained march against a DUT that fails every read) and the shift run (random fill, with
activity counted per 100 MHz period).

The grid was planned for 120 mA of core current (about 145 mW), an estimate made before any
power was measured. The SRAMs account for about 40 mW of that, from the kit's typical-corner
access energies (48 pJ a read and 59 pJ a write on a 2P 1024x32 port, 26 pJ a read of a 1P
1024x16), with a read and a write on three fail-map macros and a read of each of the four tables
every cycle. G6 measured 129.5 mW over the functional march, 86.2 mW of it in the pad cells and
43.3 mW in the core, and 74.9 mW over a full load of random fill in shift (25.1 mW in the core),
at the typical corner. The planning current is about three times what the core draws.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part of the path, per rail
     - Budget (mV)
   * - Pad cell and pad-to-ring connection
     - 0.7
   * - Core ring (TopMetal1 sides)
     - 5.1
   * - TopMetal1 and TopMetal2 grid
     - 6
   * - Metal5 straps, via stacks and Metal1 rails
     - 6
   * - Margin
     - 1.4
   * - Total, 1.6% of 1.2 V
     - 19.2

The sign-off IR check measured 4.18 mV on VDD and 3.40 mV on VSS for the whole path over the
functional march, and 3.16 mV on the worse rail over the shift load (G6), under a quarter of the
budget.

Core ring and pad connections
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With six VDD pads each pad carries about 20 mA, and about 10 mA of it flows along the ring in
each direction. The kit gives 0.0145 ohm per square for TopMetal2 and 0.021 for TopMetal1. A
stock 5 um TopMetal2 ring between two pads 1.4 mm apart is 280 squares, about 4 ohm. If the
10 mA travelled the whole distance it would drop about 40 mV, twice the whole limit.

We therefore build each ring 15 um wide, with its horizontal sides on TopMetal2 and its
vertical sides on TopMetal1, joined by TopVia2 arrays at the corners. With a pad every 1450 um
of ring on average, a segment carries at most 10 mA towards its midpoint, falling to zero there,
so its drop is I x R / 2. Half a segment of TopMetal2 (725 um, 48 squares, 0.70 ohm) then drops
about 3.5 mV, and of TopMetal1 about 5.1 mV. That is more than the ring's line in the budget
above, and the sign-off IR check, which feeds the grid from the pad pins, measures the whole
path. The VDD ring is the outer one. The two rings stand 5 um apart and 2 um from the
core, which takes 37 um of the 40 um margin. On TopMetal2, lines wider than 5 um that run side
by side for more than 50 um need 5 um of space (the kit's recommended rule TM2.bR), and the
north and south sides run side by side for about 1,900 um; the rings stood 4 um apart up to
release 1.0.3. The pads' own TopMetal2 ends 47.5 um inside their core edge, so the outer ring,
now 3 um from the pads, stays clear of it.

Each core supply pad joins its ring through a strap of its own. A VDD strap takes the pad's
TopMetal2 pin and a VSS strap its TopMetal1 pin, since the pad's VSS rail lies on TopMetal1 only.
On the east and west sides, where both ring sides are on TopMetal1, a VSS strap is drawn
on TopMetal2 instead and takes its pin through TopVia2 cuts, so that it crosses the outer VDD
ring on the other layer. A strap that reaches its ring side on the other top metal lands on it
through an array of TopVia2 cuts. The grid's top straps run out to the rings, so a pad strap on TopMetal1 or TopMetal2 can
meet a grid strap of either net where it crosses the rings. Each pad strap is therefore laid in
the widest stretch of its pin that stays 2.5 um clear of every grid strap on its own layer, and
it is at most 28 um wide, below the 30 um above which the kit wants slits. A strap is about
45 um long from the middle of the pin to the middle of the ring, about 1.6 squares, so it drops
0.5 mV (TopMetal2) to 0.7 mV (TopMetal1) at 20 mA. The pad cell's own resistance is not in the
kit's abstract, so the sign-off IR check is the measure of it.

Grid
~~~~

Signals and clocks use Metal1 to Metal5. The standard-cell rails are on Metal1, 0.44 um wide,
and alternate between VSS and VDD every 3.78 um row, starting with VSS at the lower core edge.
The grid has three strap layers.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - First VSS strap above the core edge (um)
   * - Metal5
     - horizontal
     - 1.6
     - 75.6
     - 15.12
   * - TopMetal1
     - vertical
     - 3.0
     - 75.6
     - 13.6
   * - TopMetal2
     - horizontal
     - 5.0
     - 75.6
     - 13.6

Metal5 runs horizontally like the rails, so a Metal5 strap between two rails would join neither
of them. Each Metal5 strap therefore lies exactly over a rail of its own net. The pitch is ten
row pairs (a same-net rail repeats every 7.56 um), each VSS strap sits four rows above the core
edge plus a whole number of pitches, and each VDD strap nine rows above its VSS strap. A strap
is joined to its rail by single-cut Via1 to Via4 stacks every 15.12 um and to every TopMetal1
strap that it crosses by TopVia1 cuts. A continuous via array along the rail would have closed
Metal2 to Metal4 over it. The other rails reach TopMetal1 through via stacks where its straps
cross them. No strap enters the keep-out.

A 1.6 um Metal5 strap with the layer's 0.24 um spacing for wide lines closes five of the
0.42 um Metal5 tracks. The two straps of each 75.6 um pitch thus take 10 of its 180 tracks
(5.6%), outside the SRAMs, where Metal5 carries only about a tenth of its capacity at global
routing. A wider strap would take more tracks and gain little, because a Metal5 strap serves
only the rail below it.

For a square core fed on all four edges the drop at the centre is about 0.074 x I x R, with R
the geometric mean of the effective sheet resistances of the two top strap layers. Each is the
sheet resistance times pitch over width, 0.53 ohm for TopMetal1 and 0.22 ohm for TopMetal2, so
R is 0.34 ohm. At 120 mA spread evenly that gives about 3 mV, inside the 6 mV budget.

Over the SRAMs the supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``, upright on Metal4) are crossed
by Metal5 straps in a sparse macro grid, 2 um wide every 40 um, which meet the TopMetal1 straps
above. Metal5 over the macros thus stays mostly free for signals.

Below the top grid, each rail is fed where a TopMetal1 strap of its net crosses it, every
75.6 um. With about 7,600 such rail segments per net, a segment carries about 16 uA, and its
Metal1 drops well under 0.1 mV. At each crossing the stack has seven cuts on each level in the
3 um by 0.44 um overlap. With the kit's LEF via resistances (20 ohm a cut for Via1 to Via4,
4 ohm for TopVia1) the stack is about 13 ohm, about 0.2 mV at 16 uA. A rail under a Metal5
strap has five single-cut stacks (80 ohm each) in every 75.6 um instead, about 16 ohm in
parallel, and the strap beside it.

Hold buffers
------------

Hold buffers must stay under 8% of the cell area in every mode. At the routed cell area of G3,
608,648 um², that is about 48,700 um², or about 3,000 ``sg13g2_dlygate4sd3_1`` cells. The main
exposures are these.

* SRAM inputs. The ten macros have about 2,450 input pins, and the address hold at the fast
  corner is about 0.34 ns (0.07 ns slews) against a register clock-to-output of about 0.15 ns.
  One delay cell on each pin would be 40,000 um², 6.6% of the cell area, almost the whole
  allowance. The clock tree therefore aims the macro clock pins (behind their wrapper gates)
  0.2 ns ahead of the registers that drive them. This clears most of the hold without delay
  cells, and the read path gains the same 0.2 ns. The offset counts against the 0.6 ns skew
  limit. The balance stops short of its aim by up to one step, and with 0.3 ns the SRAM pins
  came up to 0.56 ns ahead after extraction, which left no room for the rest of the tree.
* ``rtn_data`` and the ring inputs, about 50 cells (see Inputs against ``clk_rx``).
* Shift. The scan input hold of ``sg13g2_sdfrbpq_1`` is negative and its clock-to-output at the
  fast corner is about 0.12 ns, so a chain link needs no buffer while the local skew stays
  under about 0.07 ns. The chains are ordered by placement so that links join neighbours.
* Capture. All groups share the edge, and the tree is balanced to 0.6 ns per group as in
  functional mode.

The hold-buffer area is reported per mode after routing and checked by our own script. In G3
it found 459 hold buffers, 1.22% of the cell area in every mode.

FIFO to ``fail_flag``
---------------------

``fail_flag`` follows the FIFO output register by three core cycles (edges F1 to F3 of the
fail path), against the specification's limit of five. The path is checked by our own script
on the netlist, which found three register stages on every path in G3.

Measured figures
----------------

The figures that the plan could not derive were measured on run G3 (commit fd8bb76), the latest
full pass, and are reported with their sources in the runs table and the README.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - G3
   * - Cells after synthesis, and routed
     - 23,707 and 31,264 (Size in cells)
   * - Core side, die side and utilization
     - 2,081.28 um, 2,807.04 um, 53.0% at RTL freeze and 55.8% routed
   * - Flip-flops per group and chain lengths
     - 1,363, 1,288, 1,396 and 1,316, chains of 322 to 349 (integration notes, Scan)
   * - Worst setup slack at the slow corner
     - func 0.11 ns, mbist 0.11 ns, shift 0.19 ns, capture -0.42 ns (ring inputs, open)
   * - Worst hold slack
     - 0.047 ns (func, fast corner), met in every mode and corner
   * - Insertion delay and skew at the slow corner
     - func 2.93 ns and 0.51 ns, shift 3.16 ns and 0.58 ns
   * - Hold buffers
     - 459, 1.22% of the cell area in every mode
   * - Workload power and IR drop
     - func 58.6 mW and 2.57 mV (0.21%), shift 42.7 mW and 2.21 mV (0.18%)

Release 1.1
-----------

Release 1.1 closes the one hazard that release 1.0 leaves to the tester. In release 1.0 a compare
acts whenever the delay line's compare bit, receive valid and functional mode are all set. A
``LATENCY`` write that raises ``L`` by 15 or more soon after a pattern moves the delay line's read
pointer back over vectors of the finished pattern, which are then compared once more against the
words returned at that time. Their fails are counted, raise ``fail_flag`` and are written into
the map with ``STATUS.running`` already at 0, and a ring access to the map in the same cycle takes
the port from the update.

The compare is now also gated by ``running``, the register file's signal that holds
``STATUS.running`` (the pattern is busy, or its drain counter has not reached zero). A vector that
leaves in cycle ``T`` is compared at edge F1, in cycle ``T + L + 1``, and ``running`` stays high
until cycle ``T + L + 12``, so the last legitimate compare of a pattern comes 11 cycles before
``running`` falls at every ``L`` from 4 to 47. ``LATENCY`` is refused while ``running`` is 1, so a
compare after it falls can only be a stale one. A ``LATENCY`` write after a pattern therefore
affects the next pattern only.

The change is a functional ECO on the released routed database. The released RTL, bench and flow
stay as they are, so that make still rebuilds release 1.0.1 and its sign-off. The RTL, model and
bench changes form one patch, which make applies to a copy of the sources under ``build/eco/src``,
and the copy is synthesized so that sign-off proves the final netlist against the new RTL.

The final netlist of release 1.0.1 already holds every signal that the change needs. The compare
enable's complement (``!(compare & receive valid & functional mode & difference)``) is one NAND4
whose output feeds the D logic of the three compare-stage registers, and ``running`` is there as
the NOR3 that ends the drain counter's zero test (its complement), an inverter, and a ``buf_8``
that repair put on the inverter's long branch. One spare inverter and one spare NAND2 of the
nearest spare cluster make the change with metal alone:

.. list-table::
   :header-rows: 1

   * - Net
     - Before
     - After
   * - ``eco_failing_n``
     - (new)
     - NAND4 output into the spare inverter
   * - ``eco_failing``
     - (new)
     - spare inverter output into the spare NAND2's input A
   * - buffered copy of ``running``
     - ``buf_8`` output into the register file's logic
     - the same, and the spare NAND2's input B
   * - compare enable's complement
     - NAND4 output into the compare stage
     - spare NAND2 output into the same loads, ``!(failing & running)``

The first form of the change, a spare NOR2 on the NOR3's output with a spare inverter after it,
put about 340 um of wire and a pin on that weak NOR3. Its paths into the register file's write
logic then missed setup by 0.47 ns at the slow corner. The buffered copy of ``running`` already
runs long, so the NAND2's branch adds about 120 um to it and leaves the worst slack as it was.

Placement and repair buffered and renamed nets, so ``eco/find_nets.py`` finds the nets in the
released netlist by connectivity from register names alone. The NAND4 is the last gate fed by the
compare-enable register whose output reaches the D inputs of all three compare-stage registers,
and it must be 1 in simulation whenever the enable is 0. The complement of ``running`` is the
smallest cone that a bit-parallel simulation of the drain counter's fan-out finds at 0 whenever
the counter is not zero and following the pattern's busy signal when it is. Its copies are the
buffers and inverters after it whose simulated value is ``running``, and the strongest is taken.

The ECO stages read ``build/flow/6_final.odb``. ``7_1_connect`` connects the spares, takes off the
wires of the touched nets alone (the compare net, the copy of ``running``, the spares' tie nets and
the two new nets), and routes them again by incremental global routing and detailed routing. It
repeats the detailed route at most three times when the router stops on a pin it cannot reach
(DRT-1231), after taking off those nets' wires too. ``7_2_antenna`` checks antennas and, with no
diode allowed, gives a violating net jumpers on a new route, in at most three rounds, after which
it fails. ``7_final`` writes the database, DEF and netlist, and the GDS follows with seal ring and
fill as for the released chip. Every stage checks that the rows are still filled edge to edge.

Signals are routed on Metal2 to Metal5 only, so TopMetal1, TopMetal2 and their vias cannot change.
The copy of ``running`` runs partly on Metal5, and its new route changes Metal5 and Via4 as well,
so the masks from Metal1 to Metal5 and from Via1 to Via4 change. The first form of the change
left Metal5 as it was, but missed setup. ``eco/layer_changes.py`` compares the released and the
ECO's DEF net by net and names the layers whose shapes changed. Sign-off's ``frozen`` check holds
ports, pins, pin order, outline, placement, the base layers and the clock tree to the released
database, and the two top metals with their vias.

The static inputs ``test_mode`` and ``rst_core_n`` reach the compare-stage registers, and the new
gates lengthen those paths by an estimated 0.3 to 0.5 ns. Every sign-off mode holds ``test_mode``
by case analysis, so these paths are timed only in the flow's own mode, where ``test_mode`` is
free. Should they miss, the same gate can go on the delay line's compare bit one cycle earlier,
where ``running`` is still 1 for the last vector.

In run G8 the change used ``spare_21_inv_0`` and ``spare_21_nand2_0``, 134.8 um from the NAND4,
and the six touched nets gained 384.6 um of wire. The paths through the new gates kept 2.30 ns of
setup slack at the slow corner (3.05 ns before), the worst slack of the chip stayed at 0.106 ns,
and sign-off's ``frozen`` check found no cell added, removed, moved or resized (G8's run record).

Releases 1.0.2 and 1.1.1
------------------------

Release 1.0.1's placement stage ran ``optimize_mirroring``, which gave one of three results from
one input, so a clean checkout rebuilt a chip whose base layers differed from the release's, and
an ECO on it was metal-only against that rebuilt chip only. Release 1.0.2 is the flow change
alone, with release 1.0's RTL and bench locked as released: the placement stage leaves the
mirroring out (1.5% of placed wire length in G7, none of it left after routing), the GDS writers
stamp no time and insert fill in a fixed order, the synthesized netlists name their sources
relative to the checkout, and the ECO routes its touched nets in name order. Release 1.1.1 is
release 1.1's patch and ECO scripts on release 1.0.2's database, and uses the same spare cells.
Two clean builds of one commit give equal databases, DEF and GDS at every stage (runs D1, D2 and
the release run's record). The ECO's first stage logs the sha256 of its start database and names
the release whose final database it is, from ``eco/released_bases.txt``, or says that it is none.

In run G9 the change took the same two spares; the touched nets gained 376.8 um of wire, and the
detailed router also moved two neighbouring nets on Metal1 to Metal3, so eight nets were
rerouted. The paths through the new gates kept 1.88 ns of setup slack at the slow corner, and
``frozen`` again found no cell added, removed, moved or resized (G9's run record).

Releases 1.0.3 and 1.1.2
------------------------

Release 1.0.3 changes the flow and the constraints only, with release 1.0's RTL and bench locked
as released. The stitch stage adds the scan-enable decode and distribution of Scan enable, so
that ``scan_en`` acts in scan mode alone, and the clock stage drives each group's gate enables
from a strong buffer. Capture times ``scan_en`` with its 0 to 5 ns budget at every corner, and
times ``pat_data`` and the chain heads to the 40 ns cycle after capture (Capture). Release 1.1.2
is release 1.1's patch and ECO scripts on release 1.0.3's database. Release 1.0.3's database hash
was recorded in ``eco/released_bases.txt`` from a clean build of an earlier commit (run D4) before
the release run, so that release 1.1.2's own log names its base.

Release 1.2
-----------

Release 1.2 makes a write of 1 to ``STATUS`` bit 4 clear only an error that it could have read
(interface specification, Receive FIFO and receive valid). The register file registers its
command pulses, so a clear decoded in cycle ``d`` reaches the FIFO at the end of cycle ``d`` + 1.
The FIFO gives a fault priority over a clear in the same cycle only, so in releases 1.0 and 1.1
an error raised in cycle ``d``, which a read of ``STATUS`` in that cycle still returns as 0, is set
at the end of ``d`` and cleared one edge later by the write that did not see it. The tester then
loses the only record that the FIFO failed, while receive valid has fallen and the next pattern
runs without compares.

The receive FIFO now gives its read-side fault to the register file, which registers the clear
only when no fault is raised in the decode cycle: ``fifo_error_clear`` takes
``register_write & (index == STATUS) & wdata[4] & !fault``. A fault in cycle ``d`` + 1 already
wins in the FIFO, so an error raised in cycle ``d`` or later stays set, also when ``STATUS``
already showed one in cycle ``d``. The other command pulses (*start*, *stop*, *clear map*, the
``LATENCY`` write) and the ring's memory request are judged on conditions that rise only on a
ring request, or, for the ``LATENCY`` write, have the outcome that the specification gives for a
FIFO error in cycle ``d`` or ``d`` + 1, so none of them needs the same change (design review,
Release 1.2 review).

Release 1.2 is release 1.1's change and this one, as one ECO on release 1.0.3's database. The
RTL and bench change is a second patch, ``eco/release_1_2.patch``, which make applies after
release 1.1's to the copy under ``build/eco/src``. The bench run ``test=error_clear`` stops
``clk_rx`` at a fixed phase of ``clk_core``, so that the error is raised in one known cycle ``e``,
and loads a ``STATUS`` read and, in a second trial, a write of 0x10 at each of eleven offsets of
the ``ring_load`` edge from the stop. The write must clear the bit exactly at the offsets where
the read already saw it, and the sweep must hold ``e`` - 1 to ``e`` + 2. On release 1.1's RTL and
on the released RTL it fails at the offset whose write is decoded in ``e``.

The released netlist holds every signal that the change needs, and a spare mux makes it with
metal alone. ``eco/find_fault.py`` finds the fault and its complements among the gates fed by the
read side's registers, by simulating each gate's output over random register values and comparing
it with the fault of the RTL, and it finds the D net of the clear register by name. The fault's
own driver is a NOR2 beside the FIFO, about 1 mm from the register file, and on that wire its
slew would reach 2.37 ns at the slow corner, against a limit of 2.51 ns. Repair has buffered the
fault's complement toward the FIFO error's register, which stands beside the clear register, so
the stage takes the copy of either polarity with a pin nearest to the mux:

.. list-table::
   :header-rows: 1

   * - Net
     - Before
     - After
   * - D net of ``fifo_error_clear``
     - NOR4 output into the register's D
     - NOR4 output into the spare mux's A1
   * - buffered complement of the fault
     - ``buf_4`` output into the FIFO error's D logic
     - the same, and the spare mux's select
   * - ``eco_error_clear``
     - (new)
     - spare mux output into the register's D

The mux's A0 stays on its tie-low net, so the register takes the clear while the complement is 1
and 0 while a fault is raised. The stage ``7_2_fifo_error`` follows release 1.1's ``7_1_connect``
and works the same way: it connects the spare, takes off the wires of the touched nets alone,
routes them again by incremental global and detailed routing, and checks that the rows are still
filled. The antenna, final and GDS stages then follow as for release 1.1.

In run G13 the change took ``spare_20_mux``, 176.5 um from the clear register, and the buffered
complement ``net12203``, whose nearest pin lies 192.3 um from the mux. The four touched nets
gained 554.9 um of wire, and the detailed router moved one neighbouring net, so five nets changed
against release 1.1.2 and 13 against release 1.0.3, on Metal1 to Metal5 and Via1 to Via4. The
first stage gives exactly release 1.1.2's final database (same sha256), and the antenna stage
found nothing to repair. With sign-off's parasitics at the slow corner, the paths through the
spare mux keep 0.798 ns of setup (the clear's paths had 2.107 ns before) and those through the
fault 5.560 ns (5.874 ns before); hold through the mux is 1.795 ns slow and 0.685 ns fast, and the
worst slack of the chip is unchanged (``make eco-paths``, run G13). Sign-off's ``frozen`` check
found no cell added, removed, moved or resized.

Release 1.3
-----------

Release 1.3 makes a receive reset leave ``STATUS.FIFO error`` as it is, in whichever order the
core takes the write side's clear and its write pointer (interface specification, Receive FIFO
and receive valid). In the released FIFO the first ``clk_rx`` edge at which the synchronized
``rst_rx_n`` is low raises ``rx_clear`` and stops the write pointer. The two leave that edge
together through separate synchronizers. If a core edge falls between their arrivals, or the
first stage of ``rx_clear``'s synchronizer resolves late at a coincident edge, the core takes
``rx_clear`` one edge after the pointer. The read side then reads once more against a pointer
that did not advance. Once the phase of ``clk_rx`` has moved late far enough that the read side
sees a single word at that moment, the extra read finds the FIFO empty, raises a fault and sets
the error. That takes 12 to 20 ns of late movement, depending on the phase at the start, which
is inside the 20 ns that the interface specification allows.

In release 1.3 the write pointer advances and stores the captured word also at the edge that
raises ``rx_clear``. Its increment no longer depends on ``rst_rx_n``, and the write enable is
``!rx_clear``. Nothing that the read side uses changes at that edge but ``rx_clear`` itself, so
the read side may take ``rx_clear`` with the pointer or one edge later, and in both cases every
word that it reads with receive valid is one that the write side stored.

The core side depends on the order of two crossings in two more places, and in both the second
leaves one ``clk_rx`` edge after the first: the pointer's jump to zero one edge after ``rx_clear``
rises, and its first step one edge after ``rx_clear`` falls. Taken one core edge late,
``rx_clear`` arrives with the second crossing at worst. The read side holds on ``rx_clear``, so it
ignores the jump, and it starts from the first step as usual. Only ``core_clear`` crosses toward
the write side, so that side depends on no order. The ring's handshake carries held fields under
one toggle in each direction and has no such pair.

The change and its test are a third patch, ``eco/release_1_3.patch``, which make applies after
release 1.2's. The chip's testbench cannot give one crossing a later arrival than another,
because the RTL runs without delays and the testbench may not look inside the design. The patch
therefore adds a testbench of the FIFO alone (``tb/fifo_crossing``), run in Icarus by ``make
fifo-crossing`` in the ECO's sign-off and in CI. Its synchronizer model delivers one chosen
crossing one core edge late: ``rx_clear``, the write pointer or ``core_clear``. It sweeps nine
start phases of ``clk_rx`` from 50 ps to 9.95 ns after ``clk_core``, phase movements of 10 to
20 ns late and 10 to 20 ns early, and receive resets of 400 to 450 ns at two points of the core
cycle. Each of its 720 trials requires the reset to leave the error at 0, receive started to rise
within 20 core cycles after it, reads to resume, and every word read with receive valid to be
the next word written. On release 1.2's FIFO 76 trials fail, all with ``rx_clear`` late and late
movement:

.. list-table::
   :header-rows: 1

   * - Start phase
     - Late movement that sets the error on release 1.2
   * - 9.95 and 9 ns
     - 12 ns and more
   * - 7.5 and 6 ns
     - 15 ns and more
   * - 5 ns
     - 15 ns and more (at 15 ns the edges coincide)
   * - 4 ns
     - 17 ns and more
   * - 2.5 ns
     - 19 ns and more
   * - 1 ns
     - 19 ns and more (at 19 ns the edges coincide)
   * - 50 ps
     - 20 ns

Where a movement ends exactly on a ``clk_core`` edge the testbench lets the core sample the
pointer's old value, as a register with a clock-to-output delay would. With the mend every trial
passes.

The released netlist needs no new gate. ``eco/find_rx_reset.py`` follows the receive reset from
the scan-mode select behind its synchronizer through a tree of buffers and one inverter to its 16
loads. One is ``rx_clear``'s gate, and each of the others reaches only the write pointer, its
Gray copy or the storage enables. The finder moves ``rx_clear``'s reset pin to the net where the
tree first fans out beside the FIFO and ties that net's other loads to the reset's inactive
level. It checks that plan by simulating all 136 write-side register inputs from random values:
``rx_clear``'s input must follow the reset as before, and every other input must equal its value
with the reset inactive.

.. list-table::
   :header-rows: 1

   * - Net
     - Before
     - After
   * - receive reset where it fans out beside the FIFO (``net12301``)
     - into an inverter and a buffer that feed the 15 write-side loads and ``rx_clear``'s gate
     - into ``rx_clear``'s gate alone
   * - branch to ``rx_clear``'s gate (``net9471``)
     - buffer output into ``rx_clear``'s gate and four pointer gates
     - the four pointer gates, held high
   * - tie net of ``spare_15``
     - the spare NAND2s' inputs
     - also the inverter and the buffer

The stage ``7_3_rx_reset`` follows release 1.2's ``7_2_fifo_error`` and works as the earlier
stages do. The antenna stage is now ``7_4_antenna``.

In run G14 the stage took the tie cell of ``spare_15``, whose net gained 129.4 um to reach the
two tied pins, while the reset net gained 33.2 um to reach ``rx_clear``'s gate and the former
branch lost 21.6 um. The detailed router moved no other net, so three nets changed against
release 1.2, on Metal1 to Metal4 and Via1 to Via3, and 16 against release 1.0.3. The first two
stages give exactly release 1.2's final database (same sha256), and the antenna stage found
nothing to repair. With sign-off's parasitics at the slow corner, the paths through
``rx_clear``'s gate keep 7.972 ns of setup in func (7.483 ns before) and 0.554 ns of hold, 0.199
ns at the fast corner (both unchanged), and the worst slack of the chip is unchanged (``make
eco-paths``, run G14). Sign-off's ``frozen`` check found no cell added, removed, moved or
resized.

Releases 1.0.4 and 1.3.1
------------------------

Release 1.0.4 changes the layout alone, in two places that the kit's rules judge and sign-off
does not show. Every SRAM input and every gate that an SRAM output drives gets a diode of its
own, the SRAM outputs that the diodes' load brings near their capacitance limit are buffered
at the pin, and an input that two rounds of diodes leave over the rule gets a buffer of its own
(Antenna diodes at the SRAMs). The core rings stand 5 um apart, as the kit's rule
TM2.bR wants beside their 15 um TopMetal2 sides (Core ring and pad connections). The RTL, the
testbench and the constraints are release 1.0.3's. Release 1.3.1 is release 1.3's ECO, whose
patches and stages are unchanged, on release 1.0.4's final database; the ECO's antenna stage
checks that every SRAM pin keeps its diode, since it may add none.

The own checks of both layouts now include the strict antenna deck on the GDS (``make
antenna-strict``) and TopMetal2's space beside wide lines (``make tm2-wide-space``). On a rebuild
of release 1.0.3 and release 1.3 (run B2, whose six final files have G14's hashes) the first
fails on release 1.0.3's GDS with three SRAM inputs over 220 (it was not run on release 1.3's),
and the second fails on both GDS files with two places, the north and south ring sides.
