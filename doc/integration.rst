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
and group ``g`` holds chains ``4g`` to ``4g+3``. The chains hold 5,200 scan flip-flops, and the
26 plain flip-flops are the reset synchronizers and the phase counter. Loading every chain takes
as many shifts as the longest chain has flip-flops, 330 per group, or 1,320 ``clk_core`` edges
(13.2 us at 100 MHz). The lengths below are those that the flow's stitch stage wrote
(``build/flow/scan_chains.tsv``) for the placement of this release; the scan flush simulation
checks them on the final netlist.

.. list-table::
   :header-rows: 1

   * - Chains
     - Group
     - Flip-flops per chain
   * - 0 to 2, 3
     - 0
     - 327, 328
   * - 4 to 7
     - 1
     - 321
   * - 8, 9 to 11
     - 2
     - 329, 330
   * - 12 to 15
     - 3
     - 322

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

``make handoff`` writes the views below into ``build/handoff`` from the routed database that
sign-off judges (``build/flow/6_final.odb``) and from sign-off's output for it
(``build/signoff/ovada``). It first compares the database's checksum with the one in sign-off's
``report.json`` and stops when they differ, so ``make signoff`` must have run on the same
database. Every OpenROAD session loads a single corner, because with two corners loaded the fast
timing model takes the slow corner's clock-to-output and hides hold at the board. On run G3's
database the whole target took about a minute with ``make -j3``, one thread a session.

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
multiplier gets nominal capacitance. The 69 port nets, from each pad cell to its bond pad, are
special wiring and have no parasitics. The check compares the net names of each SPEF with the
database. On G3 each of the three files held all 31,624 routed nets and no other.

The LEF abstract gives the die outline (2,807.04 um square), a pin on TopMetal2 over each bond
pad (69 signal ports, and VDD, VSS, IOVDD and IOVSS with one shape for each of their pads) and
an obstruction over the whole pad ring and core on every layer. The obstruction also covers the
pad openings, so the abstract is a footprint for package and board work and no routing view.
The check reads the LEF and stops unless it holds one macro, a pin for every port of the database
and no other, and the die's size.

The SDC files are written by ``write_sdc`` in the hold sessions below, so they hold the
constraints exactly as the timer read them in each mode, including the board's driving cell and
10 pF load. Times are in ns and loads in pF, as in the kit's Liberty. Read back on G3's database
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
- ``pat_clk`` is not a clock in that session. As a generated clock on its own port it would get
  an arc from itself, and without it the port gets its arc from ``clk_core`` like the pattern
  outputs that the board strobes with it.

The models carry no on-chip variation, because ``write_timing_model`` sets the SDC's derates
aside while it times. Integration applies its own 5%. The clock-to-output tables are indexed by
the load at the pin and give the latest arrival. The supply ports are listed as pins without
arcs.

The check times the flat routed database at the same corner with the same SPEF and SDC, without
the derates, and compares setup and hold of four inputs and clock-to-output of seven outputs at
the board's 10 pF, each for a rising and a falling pin. It also asks for setup and hold arcs on
every timed input and a clock arc on every output. The tolerance is 2 ps. On G3 all 30 figures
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
