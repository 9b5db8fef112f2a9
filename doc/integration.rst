Integration notes
=================

Ovada-ALPG is delivered as a flat chip with its pad ring, seal ring and fill, so it is integrated
at board level. One chip serves one DUT site, and the register rings of the sites on a board are
daisy-chained. The interface specification gives the pins, the register ring, every register
and the outcome of every pair of requests that can meet. Each figure names its run. G6 (commit 9eeaf73)
is release 1.0, signed off, and G4 (commits e7a2ff5 and 0279c2c) and G3 (commit fd8bb76) are
earlier full passes with the same floorplan, chains and pads.

Pads
----

The die is 2,807.04 um square and carries 89 pads: 69 signal pads, six core VDD and six core VSS
pads, three IOVDD and three IOVSS pads, and two reserved analog pads. Every pad cell is 80 x
180 um and abuts the four rails of the pad ring, VDD and VSS (core, 1.2 V) and IOVDD and IOVSS
(pads, 3.3 V). Inputs are ``sg13g2_IOPadIn``, and outputs ``sg13g2_IOPadOut16mA``, timed into
a 10 pF board load. Every pad except the two reserved ones has a 70 x 70 um bond pad outside it. The
tables give the order on each side as placed in the G3 layout, with the centre of each pad cell
along its side in die coordinates (origin at the south-west die corner).

North
~~~~~

24 pads, west to east.

.. list-table::
   :header-rows: 1

   * - Order
     - Pad
     - Instance
     - Cell
     - Centre x (um)
   * - 1
     - ``pat_addr[0]``
     - ``u_pad_pat_addr_0``
     - ``sg13g2_IOPadOut16mA``
     - 369.0
   * - 2
     - ``pat_addr[1]``
     - ``u_pad_pat_addr_1``
     - ``sg13g2_IOPadOut16mA``
     - 458.0
   * - 3
     - ``pat_addr[2]``
     - ``u_pad_pat_addr_2``
     - ``sg13g2_IOPadOut16mA``
     - 547.0
   * - 4
     - ``pat_addr[3]``
     - ``u_pad_pat_addr_3``
     - ``sg13g2_IOPadOut16mA``
     - 636.0
   * - 5
     - ``pat_addr[4]``
     - ``u_pad_pat_addr_4``
     - ``sg13g2_IOPadOut16mA``
     - 725.0
   * - 6
     - VDD
     - ``u_pad_vdd_n0``
     - ``sg13g2_IOPadVdd``
     - 814.0
   * - 7
     - ``pat_addr[5]``
     - ``u_pad_pat_addr_5``
     - ``sg13g2_IOPadOut16mA``
     - 903.0
   * - 8
     - ``pat_addr[6]``
     - ``u_pad_pat_addr_6``
     - ``sg13g2_IOPadOut16mA``
     - 992.0
   * - 9
     - ``pat_addr[7]``
     - ``u_pad_pat_addr_7``
     - ``sg13g2_IOPadOut16mA``
     - 1081.0
   * - 10
     - ``pat_addr[8]``
     - ``u_pad_pat_addr_8``
     - ``sg13g2_IOPadOut16mA``
     - 1170.0
   * - 11
     - ``pat_addr[9]``
     - ``u_pad_pat_addr_9``
     - ``sg13g2_IOPadOut16mA``
     - 1259.0
   * - 12
     - IOVDD
     - ``u_pad_iovdd_n``
     - ``sg13g2_IOPadIOVdd``
     - 1348.0
   * - 13
     - IOVSS
     - ``u_pad_iovss_n``
     - ``sg13g2_IOPadIOVss``
     - 1437.0
   * - 14
     - ``pat_addr[10]``
     - ``u_pad_pat_addr_10``
     - ``sg13g2_IOPadOut16mA``
     - 1526.0
   * - 15
     - ``pat_addr[11]``
     - ``u_pad_pat_addr_11``
     - ``sg13g2_IOPadOut16mA``
     - 1615.0
   * - 16
     - ``pat_addr[12]``
     - ``u_pad_pat_addr_12``
     - ``sg13g2_IOPadOut16mA``
     - 1704.0
   * - 17
     - ``pat_addr[13]``
     - ``u_pad_pat_addr_13``
     - ``sg13g2_IOPadOut16mA``
     - 1793.0
   * - 18
     - ``pat_addr[14]``
     - ``u_pad_pat_addr_14``
     - ``sg13g2_IOPadOut16mA``
     - 1882.0
   * - 19
     - VSS
     - ``u_pad_vss_n0``
     - ``sg13g2_IOPadVss``
     - 1971.0
   * - 20
     - ``pat_addr[15]``
     - ``u_pad_pat_addr_15``
     - ``sg13g2_IOPadOut16mA``
     - 2060.0
   * - 21
     - ``pat_addr[16]``
     - ``u_pad_pat_addr_16``
     - ``sg13g2_IOPadOut16mA``
     - 2149.0
   * - 22
     - ``pat_addr[17]``
     - ``u_pad_pat_addr_17``
     - ``sg13g2_IOPadOut16mA``
     - 2238.0
   * - 23
     - ``pat_addr[18]``
     - ``u_pad_pat_addr_18``
     - ``sg13g2_IOPadOut16mA``
     - 2327.0
   * - 24
     - ``pat_addr[19]``
     - ``u_pad_pat_addr_19``
     - ``sg13g2_IOPadOut16mA``
     - 2416.0

East
~~~~

24 pads, south to north.

.. list-table::
   :header-rows: 1

   * - Order
     - Pad
     - Instance
     - Cell
     - Centre y (um)
   * - 1
     - ``pat_data[0]``
     - ``u_pad_pat_data_0``
     - ``sg13g2_IOPadOut16mA``
     - 369.0
   * - 2
     - ``pat_data[1]``
     - ``u_pad_pat_data_1``
     - ``sg13g2_IOPadOut16mA``
     - 458.0
   * - 3
     - ``pat_data[2]``
     - ``u_pad_pat_data_2``
     - ``sg13g2_IOPadOut16mA``
     - 547.0
   * - 4
     - ``pat_data[3]``
     - ``u_pad_pat_data_3``
     - ``sg13g2_IOPadOut16mA``
     - 636.0
   * - 5
     - ``pat_data[4]``
     - ``u_pad_pat_data_4``
     - ``sg13g2_IOPadOut16mA``
     - 725.0
   * - 6
     - ``pat_data[5]``
     - ``u_pad_pat_data_5``
     - ``sg13g2_IOPadOut16mA``
     - 814.0
   * - 7
     - ``pat_data[6]``
     - ``u_pad_pat_data_6``
     - ``sg13g2_IOPadOut16mA``
     - 903.0
   * - 8
     - ``pat_data[7]``
     - ``u_pad_pat_data_7``
     - ``sg13g2_IOPadOut16mA``
     - 992.0
   * - 9
     - VDD
     - ``u_pad_vdd_e0``
     - ``sg13g2_IOPadVdd``
     - 1081.0
   * - 10
     - VSS
     - ``u_pad_vss_e0``
     - ``sg13g2_IOPadVss``
     - 1170.0
   * - 11
     - ``pat_strobe[0]``
     - ``u_pad_pat_strobe_0``
     - ``sg13g2_IOPadOut16mA``
     - 1259.0
   * - 12
     - ``pat_strobe[1]``
     - ``u_pad_pat_strobe_1``
     - ``sg13g2_IOPadOut16mA``
     - 1348.0
   * - 13
     - ``pat_strobe[2]``
     - ``u_pad_pat_strobe_2``
     - ``sg13g2_IOPadOut16mA``
     - 1437.0
   * - 14
     - ``pat_clk``
     - ``u_pad_pat_clk``
     - ``sg13g2_IOPadOut16mA``
     - 1526.0
   * - 15
     - IOVDD
     - ``u_pad_iovdd_e``
     - ``sg13g2_IOPadIOVdd``
     - 1615.0
   * - 16
     - IOVSS
     - ``u_pad_iovss_e``
     - ``sg13g2_IOPadIOVss``
     - 1704.0
   * - 17
     - ``pat_data[8]``
     - ``u_pad_pat_data_8``
     - ``sg13g2_IOPadOut16mA``
     - 1793.0
   * - 18
     - ``pat_data[9]``
     - ``u_pad_pat_data_9``
     - ``sg13g2_IOPadOut16mA``
     - 1882.0
   * - 19
     - ``pat_data[10]``
     - ``u_pad_pat_data_10``
     - ``sg13g2_IOPadOut16mA``
     - 1971.0
   * - 20
     - ``pat_data[11]``
     - ``u_pad_pat_data_11``
     - ``sg13g2_IOPadOut16mA``
     - 2060.0
   * - 21
     - ``pat_data[12]``
     - ``u_pad_pat_data_12``
     - ``sg13g2_IOPadOut16mA``
     - 2149.0
   * - 22
     - ``pat_data[13]``
     - ``u_pad_pat_data_13``
     - ``sg13g2_IOPadOut16mA``
     - 2238.0
   * - 23
     - ``pat_data[14]``
     - ``u_pad_pat_data_14``
     - ``sg13g2_IOPadOut16mA``
     - 2327.0
   * - 24
     - ``pat_data[15]``
     - ``u_pad_pat_data_15``
     - ``sg13g2_IOPadOut16mA``
     - 2416.0

South
~~~~~

21 pads, west to east.

.. list-table::
   :header-rows: 1

   * - Order
     - Pad
     - Instance
     - Cell
     - Centre x (um)
   * - 1
     - reserved
     - ``u_pad_ana0``
     - ``sg13g2_IOPadAnalog``
     - 382.0
   * - 2
     - reserved
     - ``u_pad_ana1``
     - ``sg13g2_IOPadAnalog``
     - 484.0
   * - 3
     - ``clk_rx``
     - ``u_pad_clk_rx``
     - ``sg13g2_IOPadIn``
     - 586.0
   * - 4
     - ``rst_rx_n``
     - ``u_pad_rst_rx_n``
     - ``sg13g2_IOPadIn``
     - 688.0
   * - 5
     - VDD
     - ``u_pad_vdd_s0``
     - ``sg13g2_IOPadVdd``
     - 790.0
   * - 6
     - VSS
     - ``u_pad_vss_s0``
     - ``sg13g2_IOPadVss``
     - 892.0
   * - 7
     - IOVDD
     - ``u_pad_iovdd_s``
     - ``sg13g2_IOPadIOVdd``
     - 994.0
   * - 8
     - IOVSS
     - ``u_pad_iovss_s``
     - ``sg13g2_IOPadIOVss``
     - 1096.0
   * - 9
     - VDD
     - ``u_pad_vdd_s1``
     - ``sg13g2_IOPadVdd``
     - 1198.0
   * - 10
     - VSS
     - ``u_pad_vss_s1``
     - ``sg13g2_IOPadVss``
     - 1300.0
   * - 11
     - ``test_mode[0]``
     - ``u_pad_test_mode_0``
     - ``sg13g2_IOPadIn``
     - 1402.0
   * - 12
     - ``test_mode[1]``
     - ``u_pad_test_mode_1``
     - ``sg13g2_IOPadIn``
     - 1504.0
   * - 13
     - ``scan_en``
     - ``u_pad_scan_en``
     - ``sg13g2_IOPadIn``
     - 1606.0
   * - 14
     - ``rst_core_n``
     - ``u_pad_rst_core_n``
     - ``sg13g2_IOPadIn``
     - 1708.0
   * - 15
     - ``rst_ring_n``
     - ``u_pad_rst_ring_n``
     - ``sg13g2_IOPadIn``
     - 1810.0
   * - 16
     - ``ring_load``
     - ``u_pad_ring_load``
     - ``sg13g2_IOPadIn``
     - 1912.0
   * - 17
     - ``clk_core``
     - ``u_pad_clk_core``
     - ``sg13g2_IOPadIn``
     - 2014.0
   * - 18
     - ``ring_clk``
     - ``u_pad_ring_clk``
     - ``sg13g2_IOPadIn``
     - 2116.0
   * - 19
     - ``ring_sdi``
     - ``u_pad_ring_sdi``
     - ``sg13g2_IOPadIn``
     - 2218.0
   * - 20
     - ``ring_sdo``
     - ``u_pad_ring_sdo``
     - ``sg13g2_IOPadOut16mA``
     - 2320.0
   * - 21
     - ``fail_flag``
     - ``u_pad_fail_flag``
     - ``sg13g2_IOPadOut16mA``
     - 2422.0

West
~~~~

20 pads, south to north.

.. list-table::
   :header-rows: 1

   * - Order
     - Pad
     - Instance
     - Cell
     - Centre y (um)
   * - 1
     - VDD
     - ``u_pad_vdd_w0``
     - ``sg13g2_IOPadVdd``
     - 387.0
   * - 2
     - VSS
     - ``u_pad_vss_w0``
     - ``sg13g2_IOPadVss``
     - 494.0
   * - 3
     - ``rtn_data[0]``
     - ``u_pad_rtn_data_0``
     - ``sg13g2_IOPadIn``
     - 601.0
   * - 4
     - ``rtn_data[1]``
     - ``u_pad_rtn_data_1``
     - ``sg13g2_IOPadIn``
     - 708.0
   * - 5
     - ``rtn_data[2]``
     - ``u_pad_rtn_data_2``
     - ``sg13g2_IOPadIn``
     - 815.0
   * - 6
     - ``rtn_data[3]``
     - ``u_pad_rtn_data_3``
     - ``sg13g2_IOPadIn``
     - 922.0
   * - 7
     - ``rtn_data[4]``
     - ``u_pad_rtn_data_4``
     - ``sg13g2_IOPadIn``
     - 1029.0
   * - 8
     - ``rtn_data[5]``
     - ``u_pad_rtn_data_5``
     - ``sg13g2_IOPadIn``
     - 1136.0
   * - 9
     - ``rtn_data[6]``
     - ``u_pad_rtn_data_6``
     - ``sg13g2_IOPadIn``
     - 1243.0
   * - 10
     - ``rtn_data[7]``
     - ``u_pad_rtn_data_7``
     - ``sg13g2_IOPadIn``
     - 1350.0
   * - 11
     - VDD
     - ``u_pad_vdd_w1``
     - ``sg13g2_IOPadVdd``
     - 1457.0
   * - 12
     - VSS
     - ``u_pad_vss_w1``
     - ``sg13g2_IOPadVss``
     - 1564.0
   * - 13
     - ``rtn_data[8]``
     - ``u_pad_rtn_data_8``
     - ``sg13g2_IOPadIn``
     - 1671.0
   * - 14
     - ``rtn_data[9]``
     - ``u_pad_rtn_data_9``
     - ``sg13g2_IOPadIn``
     - 1778.0
   * - 15
     - ``rtn_data[10]``
     - ``u_pad_rtn_data_10``
     - ``sg13g2_IOPadIn``
     - 1885.0
   * - 16
     - ``rtn_data[11]``
     - ``u_pad_rtn_data_11``
     - ``sg13g2_IOPadIn``
     - 1992.0
   * - 17
     - ``rtn_data[12]``
     - ``u_pad_rtn_data_12``
     - ``sg13g2_IOPadIn``
     - 2099.0
   * - 18
     - ``rtn_data[13]``
     - ``u_pad_rtn_data_13``
     - ``sg13g2_IOPadIn``
     - 2206.0
   * - 19
     - ``rtn_data[14]``
     - ``u_pad_rtn_data_14``
     - ``sg13g2_IOPadIn``
     - 2313.0
   * - 20
     - ``rtn_data[15]``
     - ``u_pad_rtn_data_15``
     - ``sg13g2_IOPadIn``
     - 2420.0

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Rate
     - Relation
   * - ``clk_core``
     - south 17
     - 100 MHz
     - Vector clock. In scan shift the tester drives it at 100 MHz as well.
   * - ``clk_rx``
     - south 3
     - 100 MHz
     - ``pat_clk`` as returned by the pin electronics with ``rtn_data``. Same frequency as
       ``clk_core``, any phase. The latency ``L`` absorbs the round trip after calibration.
   * - ``ring_clk``
     - south 18
     - 20 MHz
     - Asynchronous to both. Shared by every site of a daisy chain.
   * - ``pat_clk``
     - east 14
     - ``clk_core``
     - Output. ``clk_core`` forwarded through a gate beside its pad. It runs in every mode and
       through a core reset, and is low in scan shift.

``pat_clk`` leaves its pin 2.46 ns (fast corner) to 5.76 ns (slow corner) after the ``clk_core``
edge at its pin. Every pattern output and ``fail_flag`` is valid at least 4.5 ns before the next
rising edge of ``pat_clk`` at the pins, with 0 ns hold. ``rtn_data`` may change until 4.5 ns
after a rising edge of ``clk_rx`` and is sampled at the next one. The ring pins have 20 ns
budgets against the rising edge of ``ring_clk``, and the static pins (``test_mode``,
``scan_en`` and the resets) 5 ns against ``clk_core``. ``test_mode`` may change only while
``rst_core_n`` is low, and ``scan_en`` only in scan mode around a capture (Scan below). Outside
scan mode ``scan_en`` reaches nothing. Inside the chip the ``clk_core`` tree
reaches its registers 2.93 ns after the pin at the slow corner, with 0.51 ns of skew (own
clock-tree report, G3).

Reset sequence
--------------

Each clock domain has its own active-low reset, taken through a two-stage synchronizer on its
own clock, so each clock must run while its reset is low. A reset may be asserted at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock that must run
     - Minimum low
     - Longest chain it must clear
   * - ``rst_core_n``
     - ``clk_core``, and ``clk_rx`` for the receive FIFO's write side
     - 400 ns
     - Core synchronizer and the clearing edge, 40 ns. The FIFO's write side is cleared through
       a handshake that waits for it.
   * - ``rst_rx_n``
     - ``clk_rx`` and ``clk_core``
     - 400 ns
     - Receive synchronizer, the write side's clear, its synchronizer into the core and the
       clearing edge, 80 ns.
   * - ``rst_ring_n``
     - ``ring_clk`` and ``clk_core``
     - 400 ns
     - Ring synchronizer (three ring cycles), its synchronizer into the core and the clearing
       edge, 190 ns.

The minimum of 400 ns is 40 core or receive cycles and eight ring cycles. The derivation is in
the implementation plan (Resets). At power-up:

#. Start ``clk_core`` and ``ring_clk``. ``pat_clk`` then runs, and the board returns it as
   ``clk_rx``.
#. Hold all three resets low for at least 400 ns with ``test_mode`` at its final value.
   ``test_mode`` may change only while ``rst_core_n`` is low.
#. Release the resets in any order. Each domain handles its first request at the first edge of
   its clock after the synchronizer, two or three edges after the release.
#. Wait for ``STATUS.receive started``, calibrate ``L`` as the interface specification
   describes (Receive path and latency), and write ``LATENCY``. Compares act only from then on.

A reset of one domain alone clears that domain. A receive or core reset clears the receive FIFO
on both sides. A ring reset clears the ring handshake on both sides, while a core reset leaves
the ring side running and answers a request in flight with *refused*. The interface
specification (Resets, and Resets during a transfer between clocks) gives the outcome for a
transfer in flight.

Register ring
-------------

A frame is 50 bits, sent most significant bit first: two bits of operation, 16 bits of word
address and 32 bits of data. On each rising edge of ``ring_clk`` with ``ring_load`` low the frame
shifts by one place, ``ring_sdi`` enters at bit 0 and ``ring_sdo`` shows bit 49. A one-cycle
``ring_load`` pulse, in which nothing shifts, hands the frame to the chip as a request and loads
the frame with the response to the previous request, which then shifts out while the next
request shifts in.

Sites are chained ``ring_sdo`` to the next site's ``ring_sdi`` and share ``ring_clk`` and
``ring_load``. The tester drives the first site's ``ring_sdi`` and reads the last site's
``ring_sdo``. For a chain of ``N`` sites it shifts 50 ``N`` bits and then pulses ``ring_load``
once. The frame shifted first ends in the last site of the chain, and the responses come out in
the same order, the last site's first. A site that is not to act gets a frame with a no-operation
code. Two ``ring_load`` pulses must be at least 16 ``ring_clk`` cycles apart, or the second
frame is answered *overrun*. A full chain shift of 50 ``N`` cycles always meets this.

Scan
----

Scan mode is ``test_mode`` = 10. The 5,363 scan flip-flops form sixteen chains in four groups,
and 27 flip-flops stay off the chains: the stages of the twelve synchronizers, the two bits of
the shift-phase counter and the ``fail_flag`` pad register. Chain ``c`` shifts in on
``rtn_data[c]`` and out on ``pat_data[c]``, and group ``g`` holds chains ``4g`` to ``4g+3``.
The lengths are those of the G3 netlist, as its stitch stage wrote them. The scan flush
simulation reads this table and fails when the final netlist differs from it in a length, a pin
or a group, so the table is updated whenever the chains are stitched again.

.. list-table::
   :header-rows: 1

   * - Chain
     - Group
     - Scan in
     - Scan out
     - Length
   * - 0
     - 0
     - ``rtn_data[0]``
     - ``pat_data[0]``
     - 340
   * - 1
     - 0
     - ``rtn_data[1]``
     - ``pat_data[1]``
     - 341
   * - 2
     - 0
     - ``rtn_data[2]``
     - ``pat_data[2]``
     - 341
   * - 3
     - 0
     - ``rtn_data[3]``
     - ``pat_data[3]``
     - 341
   * - 4
     - 1
     - ``rtn_data[4]``
     - ``pat_data[4]``
     - 322
   * - 5
     - 1
     - ``rtn_data[5]``
     - ``pat_data[5]``
     - 322
   * - 6
     - 1
     - ``rtn_data[6]``
     - ``pat_data[6]``
     - 322
   * - 7
     - 1
     - ``rtn_data[7]``
     - ``pat_data[7]``
     - 322
   * - 8
     - 2
     - ``rtn_data[8]``
     - ``pat_data[8]``
     - 349
   * - 9
     - 2
     - ``rtn_data[9]``
     - ``pat_data[9]``
     - 349
   * - 10
     - 2
     - ``rtn_data[10]``
     - ``pat_data[10]``
     - 349
   * - 11
     - 2
     - ``rtn_data[11]``
     - ``pat_data[11]``
     - 349
   * - 12
     - 3
     - ``rtn_data[12]``
     - ``pat_data[12]``
     - 329
   * - 13
     - 3
     - ``rtn_data[13]``
     - ``pat_data[13]``
     - 329
   * - 14
     - 3
     - ``rtn_data[14]``
     - ``pat_data[14]``
     - 329
   * - 15
     - 3
     - ``rtn_data[15]``
     - ``pat_data[15]``
     - 329

The procedure is this:

#. With ``test_mode`` = 10, pulse ``rst_core_n`` low. This clears the shift-phase counter,
   whose clear acts at once. Hold every reset pin high from then on, through shift and capture.
#. Set ``scan_en`` = 1 and drive ``clk_core`` at 100 MHz. The counter advances at every edge,
   and group ``g`` shifts on the edge at which the counter read ``g``, so each group shifts at
   25 MHz, 10 ns after the group before it.
#. Watch the phase marker on ``fail_flag``. It is 1 while the counter reads 0 or 1, that is it
   rises after the edge that brings the counter to 0 and falls two edges later. Strobe it 4.5 ns
   before the second ``clk_core`` edge after each change.
#. Drive scan-in data on ``rtn_data[c]`` and strobe scan-out data on ``pat_data[c]`` against
   the shift edges of the chain's group, with 4.5 ns budgets referred to the ``clk_core`` pin.
   Loading every chain takes 349 shifts per group, 1,396 ``clk_core`` edges (13.96 us).
#. Change ``scan_en`` only while the counter reads 0, after a whole round of four edges, and
   within 5 ns of a ``clk_core`` edge. With ``scan_en`` = 0 every group takes the same
   ``clk_core`` edge (capture), the counter holds at 0 and the marker stays 1. The next shift
   starts with group 0.
#. Stretch the ``clk_core`` cycle after the last capture edge to at least 40 ns. Raise
   ``scan_en`` and drive the next scan-in bits within 5 ns and 4.5 ns of the capture edge, and
   strobe the first bit of every chain 4.5 ns before the next ``clk_core`` edge, which is group
   0's first shift edge. Group 0's chains take 7.35 ns from the ``clk_core`` pin to
   ``pat_data`` at the slow corner, so a 10 ns cycle would leave them no strobe window.

The SCE pins of the scan flip-flops take ``scan_en`` through a decode with ``test_mode`` at 10,
which the stitch stage adds beside the clocking logic, so ``scan_en`` has no effect in modes 00,
01 and 11. A buffer at the ``scan_en`` pad drives a trunk to the clocking logic, where a delay
cell puts the clock gates' enables after the clock at the gates. From the decode an H-tree over
the core reaches every SCE pin after the latest register clock at both corners, so that a rise
of ``scan_en`` just after the capture edge is not taken by that edge.

In scan mode each domain's reset comes straight from its pin, the receive and ring domains run
on the clocks of groups 0 and 3, ``pat_clk`` is low in shift and the SRAMs are idle. The G3 scan
flush shifted 15,716 edges through all chains and a capture with no mismatch.

Memory self-test
----------------

The self-test runs March C- on all ten SRAMs through their self-test ports, twice, with the
two-port memories written on one port and read on the other and then the other way round.

#. Hold ``rst_core_n`` low for at least 400 ns with ``test_mode`` = 01, then release it.
#. Write ``CTRL`` = 1 (start) through the ring.
#. Poll ``STATUS`` until bit 5 (self-test done) is 1. The test takes 20,480 core cycles and a
   few more, about 205 us at 100 MHz.
#. Read ``BIST_RESULT``. Each bit is the sticky fail of one memory: bit 0 the descriptor table,
   1 and 2 the X and Y scramble tables, 3 the topology table, 4 to 7 the bitmaps, 8 the row
   counters and 9 the column counters. ``STATUS`` bit 6 is their OR, and ``fail_flag`` shows the
   same OR throughout self-test mode, from the first failing read on.
#. Return to functional mode through a core reset with ``test_mode`` = 00. The memories' contents
   are undefined after the test, so every table is written again.

Ring accesses to memories are refused in self-test mode. In G3 the self-test passed on the final
netlist (gate-level runs of ``test=mbist`` and of ``test=mbist_fault``, which injects a stuck bit
in a bitmap and in the topology table and finds exactly those two).

Power and IR drop
-----------------

Sign-off computes power on the final netlist with its extracted parasitics at the typical corner
(1.2 V, 25 C), with the toggle activity of a simulated workload at the signed-off clock periods.
The static IR drop is then solved on the core grid for each rail, fed from the six core supply
pads of that rail, with the power of every cell and SRAM as its load. The pads' own current is
left out, since it flows from the I/O supplies. The specification limits the drop to 2% of the
supply per rail at 1.25 times each mode's workload power. The sign-off limit is 1.6% at the
workload's own power, which is the same bound.

Power
~~~~~

``make signoff`` runs the power and IR checks twice, once in functional mode and once in shift
mode with the shift workload. Sign-off gives no figures for memory self-test or capture, because
each of its runs takes the power of one workload, and no run is made for those two modes. Each
workload prints the span over which its activity is counted (``power_start_ns`` and
``power_end_ns``), and sign-off counts only that span. The figures are from run G6.

.. list-table::
   :header-rows: 1

   * - Mode
     - Workload
     - Counted span (us)
     - Total (mW)
     - Pads (mW)
     - Core (mW)
   * - func
     - ``test=workload``
     - 20.6
     - 129.54
     - 86.22
     - 43.32
   * - shift
     - ``test=shift``
     - 16.0
     - 74.87
     - 49.79
     - 25.09

The functional workload runs a march of two elements (``w0`` then ``r0`` over 32 x 32
addresses, 2,048 vectors) against a DUT model that inverts every bit it returns, so every one of
the 1,024 reads fails on all 16 bits and updates the fail map. The span runs from the march's
first vector to its last fail-map update (855,240 to 875,850 ns of the run), so the figure is
that of a sustained march. In run G3 the activity was averaged over the whole run, of which the
march fills about 1%, and gave 58.6 mW.

The shift workload drives random data on every scan input at every ``clk_core`` edge. It first
shifts one full load of 1,600 edges (400 shifts per group, more than the longest chain), and
the span is the second full load (16,390 to 32,390 ns), so every flip-flop of every chain carries
random fill. Activity is counted as transitions per second, so each 10 ns period carries the
edges of the one group that shifts in it. In G3 the test shifted 600 edges, fewer than one load,
and gave 42.7 mW.

IR drop
~~~~~~~

The drop at 1.25 times the workload power is sign-off's drop multiplied by 1.25. For a fixed
resistive grid with ideal sources every node voltage is linear in the load currents, so no
second analysis is needed. This was checked once on the G3 database. The grid was solved with
OpenROAD's ``analyze_power_grid`` at 1 and at 1.25 times the functional workload's power of every
instance, with sign-off's layer resistances and pad sources. At 1x it reproduced sign-off's
voltage at every node, and at 1.25x it differed from 1.25 times sign-off's drop by at most 1 uV,
the resolution of the voltage file, over 155,179 VDD and 155,169 VSS nodes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Rail
     - Drop at 1x (mV)
     - At 1x (%)
     - Drop at 1.25x (mV)
     - At 1.25x (%)
   * - func
     - VDD
     - 4.18
     - 0.348
     - 5.22
     - 0.435
   * - func
     - VSS
     - 3.40
     - 0.284
     - 4.25
     - 0.354
   * - shift
     - VDD
     - 3.16
     - 0.263
     - 3.95
     - 0.329
   * - shift
     - VSS
     - 2.43
     - 0.202
     - 3.03
     - 0.253

Percentages are of 1.2 V, and the limit at 1.25x is 2%. The worst drops lie in the northern half
of the core, among clock buffers, and the reports list them with their locations. The drop maps
of run G6 at 1.25x are committed with the run record.

Reports and maps
~~~~~~~~~~~~~~~~

``make ir-reports`` reads sign-off's power and IR output of both runs (``build/signoff/ovada``
and ``build/signoff/ovada_shift``) and the routed DEF, and writes into ``build/handoff/reports``:

- ``ir_func.rpt`` and ``ir_shift.rpt``, with the workload, the power, the worst drop per rail at
  1x and 1.25x, and the 20 worst instances per rail with their location, cell and power;
- ``ir_<mode>_<rail>.png``, a 600 x 600 pixel map of the drop at 1.25x for each mode and rail,
  with the die outline, the keep-out and a colour scale in millivolts.

The step stops with an error when an input is missing or cannot be read, when a rail has no
voltage file or no result in sign-off's report, or when a sign-off folder holds another mode.

Keep-out and reserved pads
--------------------------

The south-west corner of the core, 200 x 200 um from (362.88, 362.88) to (562.88, 562.88) um in
die coordinates, is kept for the analog group's process monitor and temperature sensor. It has
a hard placement blockage and an obstruction on every routing layer, Metal1 to TopMetal2, so it
holds no cell, wire or supply strap of the chip, and fill keeps 5 um clear of it. The
standard-cell rows beside it start at its east edge.

The two pads first from the west on the south side (``u_pad_ana0`` and ``u_pad_ana1``,
``sg13g2_IOPadAnalog``) are reserved for the same group. They sit on the pad ring's rails like
every pad, have no connection to the core and get no bond pad from this flow. Their timing view
is the kit's typical-only placeholder, so paths through them are estimates. Between these pads
and the keep-out run the two core rings, on TopMetal1 and TopMetal2.

Spare cells
-----------

The core carries 29 spare clusters for a metal-only fix, 319 cells in all. Each has two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one ``sg13g2_mux2_1``, one
scan flip-flop ``sg13g2_sdfrbpq_1`` and three tie cells. The cells of cluster ``spare_NN`` are
named ``spare_NN_nand2_0``, ``spare_NN_flop``, ``spare_NN_tie_low_0`` and so on, and the NAND
inputs are on the net ``spare_NN_tie_high_net``, the flip-flop and multiplexer on
``spare_NN_tie_low_0_net``, and the NOR gates and inverters on ``spare_NN_tie_low_1_net``. Their
outputs are open. The flip-flop is held in reset with its clock low, and it is on no chain. A
fix takes a spare's inputs off its tie net, connects them and its output to the logic, and
reroutes only the nets it touched. A flip-flop brought into use also needs its clock from the
tree and its reset, and a place on a chain if it is to be tested.

The plan gives the mix and the grid (Floorplan, Spare cells). The table below is generated by
``make spares-report`` (``scripts/spares_report.tcl``) from the final database of run G17,
release 1.0.4 (one cluster centre lies 0.9 um from where it was in release 1.0.3). A location is the centre of the cluster's cells in die coordinates. Release 1.3
uses ``spare_21_nand2_0`` and ``spare_21_inv_0`` for release 1.1's change (plan, Release 1.1),
``spare_20_mux`` for release 1.2's (plan, Release 1.2), and the tie cell of ``spare_15`` for its
own (plan, Release 1.3), which holds two cells of the receive reset's tree high beside the spare
NAND2s' inputs. The other 316 spare cells stay free.

.. list-table::
   :header-rows: 1

   * - Cluster
     - x (um)
     - y (um)
     - Cells
   * - ``spare_00``
     - 2295.1
     - 512.2
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_01``
     - 511.4
     - 807.0
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_02``
     - 808.6
     - 807.0
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_03``
     - 1106.2
     - 807.0
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_04``
     - 1403.3
     - 805.1
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_05``
     - 1700.4
     - 807.0
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_06``
     - 1998.0
     - 807.0
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_07``
     - 2295.1
     - 807.0
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_08``
     - 511.4
     - 1105.7
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_09``
     - 2295.1
     - 1105.7
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_10``
     - 511.4
     - 1404.3
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_11``
     - 1404.2
     - 1406.2
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_12``
     - 1699.9
     - 1402.4
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_13``
     - 1999.0
     - 1415.6
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_14``
     - 2295.8
     - 1404.3
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_15``
     - 512.2
     - 1695.3
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_16``
     - 2297.0
     - 1697.2
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_17``
     - 511.4
     - 1997.7
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_18``
     - 808.6
     - 1997.7
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_19``
     - 1100.6
     - 1999.6
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_20``
     - 1403.8
     - 1997.7
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_21``
     - 1698.5
     - 1997.7
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_22``
     - 1997.3
     - 1999.6
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_23``
     - 2292.0
     - 2001.5
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_24``
     - 511.4
     - 2292.6
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_25``
     - 809.3
     - 2292.6
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_26``
     - 1105.0
     - 2294.5
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_27``
     - 1403.3
     - 2290.7
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo
   * - ``spare_28``
     - 2296.8
     - 2292.6
     - 2 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 sdfrbpq_1, 1 tiehi, 2 tielo

Open items
----------

Releases 1.0.4 and 1.3.1 (run G17) are signed off and have no open item of sign-off. One mutant
survives the testbench of both, within the mutant bars of sign-off, as it did in every release
before, the scan rule after capture rests on the tester, and release 1.0.4 keeps design review
V2, which release 1.3.1 mends, since its RTL is release 1.0.3's.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (G17)
     - Cause, and what it means at the board
   * - Mutant survivor
     - the ring's ``new_request`` held at 1 in the logic that copies the request data
     - The copy would be taken every cycle instead of once per request. The ring changes those
       fields only after the core's last read of the copy (plan, Ring handshake), so no pin shows
       a difference. The testbench may not look inside the design, so no assertion covers it.
   * - Cycle after capture
     - 40 ns at least
     - The capture constraints time ``pat_data`` and the chain heads to this rule. A tester that
       gives group 0 a 10 ns cycle after capture reads its first bit before it is valid. Nothing
       in the project checks the tester's waveform.
   * - ``test_mode`` changes
     - held in every sign-off mode
     - Freed, ``test_mode`` misses setup into the receive FIFO in func (-2.207 ns) and into the
       delay line's clock-gate enables in capture (-0.855 ns), and hold at the bitmaps' memory
       enables (-1.651 ns), at the slow corner (static-pin report, run G17). It must change only while
       ``rst_core_n`` is low.
   * - FIFO error on a receive reset, releases 1.0.3 and 1.0.4
     - after 12 to 20 ns of late ``clk_rx`` phase movement
     - Design review V2, mended in releases 1.3 and 1.3.1. If the core takes the receive side's clear one
       edge after the stopped write pointer, the read side reads once more, and after that much
       phase movement finds the FIFO empty and sets ``STATUS.FIFO error``, which the receive
       reset should leave as it is. With releases 1.0.3 and 1.0.4 the tester can read ``STATUS`` before a
       receive reset and clear a new error after it.

The descriptor table's clock-gate mutant of G4 is caught since run M5, where the testbench's
SRAM models report a clock edge with every enable low.

Final GDS
---------

The GDS that sign-off reads, ``build/flow/6_final.gds``, is made from the routed DEF in two
steps, both run with KLayout's Python module:

.. code-block:: sh

   $PYTHON_EXE flow/scripts/stream_gds.py build/flow/6_final.def build/flow/6_stream.gds
   $PYTHON_EXE flow/scripts/sealring_fill.py build/flow/6_final.def build/flow/6_stream.gds \
       build/flow/6_final.gds JOBS

The first step reads the DEF with the platform's technology, standard-cell, I/O and bond-pad LEFs
and the LEF of each SRAM that the DEF places. Each abstract is then replaced by the cell's own
layout: standard cells, I/O cells and the bond pad from the platform, the SRAMs from the PDK. The
cells stay instances, and only the tree under ``ovada_chip`` is written. Pins come out on
datatype 2 with their labels on datatype 25, as the platform's layer map gives them. We pass the
LEFs by absolute path, because KLayout's technology file looks for them beside the DEF and drops
a via that it cannot find with a warning only. Each SRAM library is copied in on its own, since
the one-port and two-port libraries use the same subcell names for different contents. The step
stops when a master has no layout or when a via used in the routing has no geometry.

The second step runs IHP's ``sealring.py`` at the die size of the DEF's ``DIEAREA`` and copies the
ring's shapes flat into ``ovada_chip``, so that the GDS holds no cell that the database lacks. The
ring lies 32 to 37 um inside the die edge, in the 70 um band outside the bond pads. Fill is then
added as plain shapes on datatype 22 in the top cell. It is computed in tiles of about 240 um,
spread over ``JOBS`` processes, with a coarse pass on one grid across the die and finer passes
aligned to each free area (for example the gap between two Metal1 rails over filler cells).

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Layers
     - Sites in um, coarse to fine (space between sites)
     - Kept clear of
   * - Activ and GatPoly
     - Activ 4.6 x 5.0 crossed by GatPoly 5.0 x 4.0 (1.2), then Activ 2.0 x 2.4 crossed by
       GatPoly 2.4 x 1.4 (1.2)
     - every cell and row, by 1.2
   * - Metal1 and Metal2
     - squares of 3.5 (1.5), 1.5 (1.0) and 1.0 (1.0)
     - the same metal by 0.6, and macros and pads that draw on it
   * - Metal3 to Metal5
     - squares of 4.0 (2.0) and 1.0 (1.0)
     - as for Metal1
   * - TopMetal1 and TopMetal2
     - 5.0 x 10.0 (3.05)
     - the same metal by 3.1, and pads

The GatPoly bar overhangs the Activ square by 0.2 um at both ends (GFil.j asks 0.18 um), as in
the kit's own Magic fill. All fill keeps 5 um clear of the seal ring and of the southwest keep-out,
which the step reads as the DEF's placement blockage. Metal fill keeps 0.6 um from other metal,
a little more than the 0.42 um of MFil.c. The step stops when the DEF has no rows or no keep-out
blockage, when the streamed die differs from the DEF's, when the seal ring's boundary is not the
die, or when a layer gets no fill at all.

Both steps write the GDS without time stamps, and the fill's shapes go into the layout in the
order of the tiles, whatever order the processes finish in. A rebuild of one commit at one
``JOBS`` therefore writes the same bytes (runs D1 and D2).

Density is judged by sign-off with the kit's density rules. On a development database (the placed
design with the routing stage's filler cells, no signal routing) they passed with Activ at 38.5%
against its 35% floor, the thinnest margin, which rests on filler cells in every row gap.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff`` from the routed database that
sign-off judges (``build/flow/6_final.odb``) and from sign-off's output for it
(``build/signoff/ovada``). It first compares the database's checksum with the one in sign-off's
``report.json`` and stops when they differ, so ``make signoff`` must have run on the same
database. Every OpenROAD session loads a single corner, because with two corners loaded the fast
timing model takes the slow corner's clock-to-output and hides hold at the board. On run G3's
database the whole target took about a minute with ``make -j3``, one thread a session.

Release 1.3.1 has its own set. ``make handoff-eco`` writes the same views and reports of the ECO's
database (``build/eco/7_final.odb``) into ``build/eco/handoff``, from the ECO's sign-off output
(``build/signoff/ovada_eco`` and ``build/signoff/ovada_eco_shift``), with the same checks. Its
ports, pins, outline and placement are release 1.0.4's, as sign-off's ``frozen`` check holds them,
and its netlist differs by the three spare gates that are now connected and by the spare tie
cell that holds part of the receive reset's tree.

.. list-table::
   :header-rows: 1
   :widths: 18 30 27 25

   * - View
     - File in ``build/handoff``
     - Made by
     - Checked by
   * - GDS
     - ``ovada_chip.gds``
     - copy of the final GDS with seal ring and fill (see Final GDS)
     - sign-off's DRC and LVS of that file
   * - Netlist
     - ``ovada_chip.v``, ``ovada_chip.pg.v``
     - ``write_verilog`` of the routed database (see Netlist below)
     - the scan flush and four-state checks (``ovada_chip.v``), see Netlist below
   * - LEF abstract
     - ``ovada_chip.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - ``scripts/check_views.tcl``
   * - Liberty
     - ``ovada_chip_slow.lib``, ``ovada_chip_fast.lib``
     - ``write_timing_model`` in functional mode, one session a corner
     - ``scripts/check_timing_model.tcl``
   * - SPEF
     - ``ovada_chip_slow.spef``, ``_typ``, ``_fast``
     - copies of sign-off's extraction, ``parasitics/CORNER.spef``
     - ``scripts/check_views.tcl``
   * - SDC
     - ``ovada_chip_func.sdc``, ``_mbist``, ``_shift``, ``_capture``
     - ``write_sdc`` of each mode's constraints with clocks propagated
     - read back once (see below)

The SPEF files are exactly the parasitics that sign-off timed, so a timing run at integration
sees what sign-off saw. They come from one extraction with the kit's rules and sign-off's via
resistances, and the corner is carried in the header as ``*C_UNIT 1.12 PF`` at slow (maximum
RC), ``1 PF`` at typical and ``0.88 PF`` at fast (minimum RC). A reader that ignores the
multiplier gets nominal capacitance. The check compares the net names of each SPEF with the
database. On G3 each of the three files held all 31,624 routed nets and no other.

The SPEF files of G4 give no parasitics for 73 drivers, the same at every corner, and those of G6
for 305, the same 73 and the 232 outputs of the spare gates and flip-flops, which drive no net.
69 of the 73 drive the
signal port nets (27 inputs and 42 outputs), each of which joins a pad cell's pad pin to the bond
pad that abuts it. These nets have no wire, so the extraction writes nothing for them, and the
bond pad has no timing view, so its capacitance is in neither. The other four are the ``pad``
and ``padres`` pins of the two reserved analog pads, which are unconnected and time nothing. The
bond pad's Metal2 plate is about 0.10 pF, and the SDC adds 0.113 pF for it to every signal port
at every corner, so a timing run with these SPEF files and the hand-off SDC includes it. Without
it, the setup slack at the inputs of G4 was up to 0.19 ns too high (run record S12).

The LEF abstract gives the die outline (2,807.04 um square), a pin on TopMetal2 over each bond
pad (69 signal ports, and VDD, VSS, IOVDD and IOVSS with one shape for each of their pads) and
an obstruction over the whole pad ring and core on every layer. The obstruction also covers the
pad openings, so the abstract is a footprint for package and board work and no routing view.
The check reads the LEF and stops unless it holds one macro, a pin for every port of the database
and no other, and the die's size.

The SDC files are written by ``write_sdc`` in the hold sessions below, so they hold the
constraints exactly as the timer read them in each mode, including the board's driving cell and
10 pF load and the bond pads' 0.113 pF. Times are in ns and loads in pF, as in the kit's Liberty. Read back on G3's database
at the fast corner with sign-off's SPEF, the func, shift and capture files gave sign-off's setup
and hold WNS to the ps. That reading is no part of ``make handoff``.

Timing models
~~~~~~~~~~~~~

Each model is written from the functional constraints with sign-off's SPEF of its corner. The
session changes three things at run time, each for a reason of the model writer:

- ``set_driving_cell`` is taken out of a copy of the SDC, because ``write_timing_model`` counts
  the driving cell into every arc and the board adds its own driver again. On G3 a fast model
  written with it was 19 to 77 ps off at the data inputs and 116 ps at every output, which is
  the driver of the clock pin.
- The paths that the SDC only bounds with ``set_max_delay`` are left out, which are ``rtn_data``
  into the chain heads' unused scan inputs and the reset pins into their synchronizers. The
  model writer takes such a path as an ordinary setup time, and with them ``rtn_data[0]`` came
  out with 9.29 ns of setup against ``clk_rx`` at slow instead of 2.33 ns. The reset pins
  therefore have no arcs, like the clocks and the mode pins that func holds by case analysis.
  ``scan_en`` has none either: in func the decode in front of the SCE pins and the clocking
  logic, with ``test_mode`` at 00, leaves it without a timed path (interface specification, pin
  table: ignored in other modes).
- ``pat_clk`` is not a clock in that session. As a generated clock on its own port it would get
  an arc from itself, and without it the port gets its arc from ``clk_core`` like the pattern
  outputs that the board strobes with it.

The models carry no on-chip variation, because ``write_timing_model`` sets the SDC's derates
aside while it times. Integration applies its own 5%. The clock-to-output tables are indexed by
the load at the pin and give the latest arrival. The supply ports are listed as pins without
arcs.

The check times the flat routed database at the same corner with the same SPEF and SDC, without
the derates, and compares setup and hold of four inputs and clock-to-output of seven outputs at
the SDC's output load (10.113 pF with the bond pad), each for a rising and a falling pin. It also asks for setup and hold arcs on
every timed input and a clock arc on every output. An input with no timed path in flat timing,
such as ``scan_en`` in func, must have no arc, and the report lists it. The tolerance is 2 ps. On G3 all 30 figures
of each corner agreed within 0.01 ps. A few of them, with the flat figure under the
specification's 5% derates beside:

.. list-table::
   :header-rows: 1

   * - Arc (rising pin)
     - Slow model (ns)
     - Slow, derated (ns)
     - Fast model (ns)
     - Fast, derated (ns)
   * - ``rtn_data[0]`` setup to ``clk_rx``
     - 2.328
     - 2.532
     - 0.966
     - 1.051
   * - ``rtn_data[0]`` hold to ``clk_rx``
     - -2.248
     - -2.044
     - -0.935
     - -0.850
   * - ``ring_sdi`` setup to ``ring_clk``
     - 2.930
     - 3.206
     - 1.053
     - 1.164
   * - ``clk_core`` to ``pat_addr[0]``
     - 7.882
     - 8.276
     - 3.476
     - 3.650
   * - ``clk_core`` to ``pat_clk``
     - 5.182
     - 5.441
     - 2.226
     - 2.337

The check failed as it should on three wrong models: the slow model read at the fast corner
(every figure off by 1.3 to 4.5 ns), a model written without the last two changes (setup at
``rtn_data[0]`` 7 ns off, no ``clk_core`` arc at ``pat_clk``) and a model written with the
driving cell.

Hold reports
~~~~~~~~~~~~

``make handoff`` also writes ``reports/hold_MODE_CORNER.rpt`` for func, mbist, shift and
capture at the slow and fast corners. Each session reads one corner's Liberty, the database,
sign-off's SPEF of that corner and the SDC of the mode, with clocks propagated and recovery,
removal and clock-gating checks on, as sign-off does. A report gives WNS, TNS and the number of
violating endpoints, the ten worst endpoints and their full paths, and ends with a summary line
that ``reports/hold_summary.rpt`` collects. Each session compares its WNS with sign-off's
figure for the same mode and corner in ``report.json`` and stops on a difference over 0.5 ps.
Given the typical SPEF in place of the fast one, it stopped at 35.3 ps against sign-off's
47.5 ps. For G3 we also compared the slack of every endpoint with sign-off's own list and found
no difference.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - WNS (ns)
     - TNS (ns)
     - Violating endpoints
   * - func
     - slow
     - 0.1510
     - 0
     - 0 of 12,242
   * - func
     - fast
     - 0.0475
     - 0
     - 0 of 12,242
   * - mbist
     - slow
     - 0.1510
     - 0
     - 0 of 12,238
   * - mbist
     - fast
     - 0.0475
     - 0
     - 0 of 12,238
   * - shift
     - slow
     - 0.1671
     - 0
     - 0 of 10,428
   * - shift
     - fast
     - 0.0504
     - 0
     - 0 of 10,428
   * - capture
     - slow
     - 0.1671
     - 0
     - 0 of 10,322
   * - capture
     - fast
     - 0.0504
     - 0
     - 0 of 10,322

Hold buffers are counted by ``scripts/hold_buffers.tcl`` into ``reports/hold_buffers.rpt``, by
the repair that inserted them. All four modes are timed on one netlist, so every hold buffer is
present in every mode, and the share of a mode is the area of all hold buffers over the
standard-cell area (fillers, pads and SRAMs left out). The table splits that share by the mode
whose repair inserted the buffers, and the ECO's buffers by none.

.. list-table::
   :header-rows: 1

   * - Inserted by
     - Buffers
     - Area (um²)
     - Share of cell area
   * - func repair
     - 324
     - 5,261.8
     - 0.86%
   * - mbist repair
     - 4
     - 65.3
     - 0.01%
   * - shift repair
     - 0
     - 0
     - 0%
   * - capture repair
     - 51
     - 814.7
     - 0.13%
   * - routed ECO
     - 80
     - 1,306.4
     - 0.21%
   * - all, so each mode
     - 459
     - 7,448.1
     - 1.22% (limit 8%)

Netlist
~~~~~~~

``ovada_chip.v`` is the routed database's own netlist, ``build/flow/6_final.v``, written without
the core filler cells, which hold no devices. It has no supply pins, so the supply pads appear
without connections and the supply bond pads join nets that the file does not declare. It is
the netlist for simulation and timing, and the one that the scan flush and four-state checks
simulate. The kit has no Verilog model of the bond pad, so a simulation also reads the empty
module ``tb/scan/bondpad_70x70.v``, as those checks do. ``ovada_chip.pg.v`` holds the same cells
with their supply pins connected to VDD, VSS, IOVDD and IOVSS, which are ports there. It is
meant for LVS. Sign-off's equivalence, gate-level simulation and LVS judge the database that both
files are written from, and ``ovada_chip.pg.v`` has no check of its own. On G3 the database and
the netlists hold:

.. list-table::
   :header-rows: 1

   * - Cells
     - Database
     - ``ovada_chip.v`` and ``.pg.v``
   * - Logic, flip-flops, clock and repair buffers
     - 30,128
     - 30,128
   * - Tie cells (``sg13g2_tiehi``, ``sg13g2_tielo``)
     - 891, 82
     - 891, 82
   * - Antenna diodes (``sg13g2_antennanp``)
     - 163
     - 163
   * - SRAMs
     - 10
     - 10
   * - Signal pads (27 input, 42 output, 2 analog)
     - 71
     - 71
   * - Supply pads
     - 18
     - 18
   * - Bond pads
     - 87
     - 87
   * - I/O fillers and corners
     - 257, 4
     - 257, 4
   * - Core fillers (``sg13g2_fill_1`` to ``_8``)
     - 123,539
     - none
   * - Tap and decap cells
     - none
     - none
