S12: port nets without parasitics, and the bond pads
====================================================

Every hold report of run G4's hand-off names the same count for its parasitics, at the slow,
typical and fast corner alike::

    Parasitics .../signoff/ovada/parasitics/fast_1p32V_m40C.spef, 73 drivers unannotated, 0 partly

The hand-off SPEF files are byte copies of sign-off's (equal checksums), so sign-off timed with
the same gaps. OpenSTA's ``report_parasitic_annotation -report_unannotated`` on G4's
``6_final.odb`` with each of sign-off's three SPEF files lists the same 73 drivers:

.. list-table::
   :header-rows: 1

   * - Drivers
     - Count
     - Net
   * - Input ports (``clk_core``, ``clk_rx``, ``ring_clk``, ``ring_load``, ``ring_sdi``, three
       resets, ``rtn_data[15:0]``, ``scan_en``, ``test_mode[1:0]``)
     - 27
     - port, bond pad and the input pad's ``pad`` pin
   * - Output pad pins (``pat_addr``, ``pat_data``, ``pat_strobe``, ``pat_clk``, ``fail_flag``,
       ``ring_sdo``)
     - 42
     - output pad's ``pad`` pin, bond pad and port
   * - ``pad`` and ``padres`` of ``u_pad_ana0`` and ``u_pad_ana1``
     - 4
     - none

Cause
-----

The pad ring places each bond pad (``bondpad_70x70``, a cover cell) against its pad cell, so the
bond pad's pin abuts the 70 x 3 um ``pad`` pin strip on the pad's outer edge and the port's pin
lies on the bond pad. The database holds no wire and no special wire for these 69 nets, and the
extraction, which extracts wires, writes no ``*D_NET`` for them. The timer then takes only pin
capacitance, that is the input pad's own (0.195 to 0.244 pF at slow) or the SDC's 10 pF at an
output. The bond pad has no Liberty view, so its metal is missing. The analog pads' pins are
unconnected and lie on no timing path.

The bond pad's GDS is a 70 x 70 um stack of Metal2 to TopMetal2 with their vias and nothing on
Metal1, so its Metal2 plate faces the substrate. By the area and edge capacitance of the kit's
technology LEF that is 4,900 um² x 1.81e-5 pF/um² + 280 um x 4.47e-5 pF/um = 0.101 pF, and
0.113 pF at slow and 0.089 pF at fast with the extraction's corner factors. A Metal1 plate, which
the cell does not have, would give 0.18 pF, which we took as an upper bound.

Effect on G4
------------

We timed G4's final database with sign-off's SPEF and each mode's SDC, once as sign-off does and
once with the bond pad added to every signal port (``set_load -pin_load`` on the inputs, 10 pF
plus the bond pad on the outputs). The load must be set before the SPEF is read, because OpenSTA
times a later load wrongly until the SPEF is read again. Setup at slow:

.. list-table::
   :header-rows: 1

   * - Mode, worst path from a port
     - Sign-off (ns)
     - 0.113 pF (ns)
     - 0.18 pF (ns)
   * - shift, ``rtn_data[15]`` to ``u_fifo.captured[15]``
     - 0.1949
     - 0.0040
     - -0.1241
   * - capture, ``ring_load`` to ``u_ring.frame[20]``
     - 0.1385
     - 0.0658
     - 0.0078
   * - func, ``rtn_data[11]`` to ``u_fifo.captured[11]``
     - 1.0777
     - 1.0052
     - 0.9473
   * - func, ``pat_addr[3]`` output
     - 1.7106
     - 1.7085
     - 1.7073

In shift and capture these port paths are the worst setup paths of the mode, so the mode's WNS
falls with them. The func and mbist WNS (0.2233 ns, inside the sequencer) does not change. In
shift the input's driving cell sees 0.346 pF instead of 0.233 pF, which adds 0.110 ns at the port
and 0.081 ns in the pad through the slower edge. The ``clk_core`` pin slows by 0.117 ns as well,
which moves the launch (the input delay counts from the mean clock arrival) and the capture by
about the same, so 0.191 ns is lost in all::

    sign-off    2.2672   32.2672   clock network delay (propagated)
                0.2463   37.0135 v rtn_data[15] (in)
                0.7871   37.8006 v u_pad_rtn_data_15/p2c (sg13g2_IOPadIn)
    bond pad    2.3977   32.3977   clock network delay (propagated)
                0.3565   37.2542 v rtn_data[15] (in)
                0.8678   38.1220 v u_pad_rtn_data_15/p2c (sg13g2_IOPadIn)

Hold at fast changes by a few ps. With 0.089 pF the capture input hold of ``rtn_data[7]`` goes
from 0.0965 to 0.0929 ns and the output hold of ``pat_data[3]`` from 0.1834 to 0.1823 ns, because
``clk_rx`` and the forwarded ``pat_clk`` slow as well. The WNS of func and capture (0.0458 ns)
is on an inner path and does not change.

Sign-off's setup timing is therefore optimistic at every input port, by up to 0.19 ns in shift,
and G4 would still have met setup with the bond pads (0.004 ns in shift).

Fix
---

The extraction misses this class of net, ports joined by abutment to a cell without a timing
view, and the extraction belongs to the sign-off command. Our constraints can carry the load, so
``flow/constraints/ovada.sdc`` now adds 0.113 pF to every signal port at every corner, beside
the board's driving cell and 10 pF. The slow figure is kept at fast too, where it is the
pessimistic side for setup and for hold at the ports. Placement, clock-tree, repair and ECO
stages read the same SDC, so the next full run repairs the port paths with it, and the hand-off
SDC carries it to integration. The ECO reads its SPEF before the SDC, and that order gave the same
figures on G4 with the new SDC (capture 0.0658 ns, shift 0.0040 ns). Sign-off's early run on G4's
placed database with the new SDC passed its lock, sdc, constrained and exceptions checks.

The hand-off's timing-model check evaluated the model's clock-to-output tables at a fixed 10 pF,
so with the new SDC it failed on every output by 18 to 19 ps at slow. It now takes the SDC's
output load, and the models written from G4 with the new SDC pass at both corners (30 figures
within 0.01 ps).

Unchecked
---------

The flow has not been rerun with the new SDC, so the release run gives the first repaired and
signed-off figures with it. The typical corner, and shift and mbist hold at fast with 0.089 pF,
were not timed, and the other hand-off targets were not run with the new SDC. The bond
pad's capacitance is an estimate from the LEF's per-area figure and was not extracted.
