Integration notes
=================

Ovada-ALPG is delivered as a flat chip with its pad ring, so integration is at board level. One
chip serves one DUT site, and the register rings of the sites on a board are daisy-chained
(``ring_sdo`` to the next site's ``ring_sdi``) with ``ring_clk`` and ``ring_load`` shared. The
interface specification gives the pins, the ring protocol and every register.

Board
-----

- Each output pad (``sg13g2_IOPadOut16mA``) is timed into 10 pF. ``pat_clk`` is the forwarded
  core clock, and every pattern output and ``fail_flag`` is timed against it at the pins.
- ``clk_rx`` is the copy of ``pat_clk`` returned by the pin electronics with the data. Its phase
  is free, and the latency register ``L`` absorbs the round trip after calibration.
- The two reserved analog pads at the south-west corner belong to the process monitor and the
  temperature sensor in the keep-out. They have no core connection.
- Six core VDD and six core VSS pads, at least one of each on every side, and three pairs of
  I/O supply pads.

Test
----

Scan uses the data pins: chain ``c`` shifts in on ``rtn_data[c]`` and out on ``pat_data[c]``,
and group ``g`` holds chains ``4g`` to ``4g+3``. The chains are stitched in the first full layout
pass, and their lengths are listed here once they are.

Hand-off views
--------------

The Makefile builds the GDS, LEF, Liberty, netlist, SPEF and SDC from the routed database. Until
the routing stages exist, only the placed database and its reports are produced.
