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

Scan uses the data pins, and group ``g`` holds chains ``4g`` to ``4g+3``. The chains hold 5,363
scan flip-flops. The 27 plain flip-flops are the synchronizers, the phase counter and the
``fail_flag`` pad register. Loading every chain takes as many shifts as the longest chain has
flip-flops, 349 per group, or 1,396 ``clk_core`` edges (13.96 us at 100 MHz).

The table gives each chain as the flow's stitch stage built it for the placement of this release.
The scan flush simulation reads it from this section and fails when the final netlist differs from
it in a length, a pin or a group, so the table must be updated whenever the chains are stitched
again.

.. list-table::
   :header-rows: 1

   * - Chain
     - Group
     - Scan in
     - Scan out
     - Flip-flops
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

During shift the tester must watch ``fail_flag``: it is high while the phase counter reads 0 or 1
and is strobed 4.5 ns before the second ``clk_core`` edge after each change. Every reset pin is
held high through shift and capture.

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

Density is judged by sign-off with the kit's density rules. On a development database (the placed
design with the routing stage's filler cells, no signal routing) they passed with Activ at 38.5%
against its 35% floor, the thinnest margin, which rests on filler cells in every row gap.

Hand-off views
--------------

``make handoff`` writes the GDS, the netlist, an abstract LEF, Liberty timing models and SPEF at
the slow and the fast corner, and the functional SDC into ``build/handoff``, from the final
routed database. Each corner is written in a session of its own.
