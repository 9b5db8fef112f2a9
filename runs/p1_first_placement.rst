First placement (P1)
====================

The first run of the whole flow on the full RTL (``DELAY_DEPTH`` 32) reached detailed placement
in about three minutes after synthesis, with ``repair_design`` but no ``repair_timing``.

::

   func     worst slack max -2.32   tns max -18.4   worst slack min -0.63
   capture  worst slack max -2.32   tns max -92.3   worst slack min  0.23

The worst paths were of three kinds:

- Every pattern output and ``fail_flag`` against ``pat_clk``. Before the tree every clock is
  ideal, so the forwarded clock reached its pin with no delay while each output carried its own
  pad's 4.3 to 4.8 ns into 10 pF. The figure says nothing about the design.
- In func, the sequencer's descriptor read address (``iteration0`` to ``ram_addr``, about 60
  levels), -0.40 ns.
- In capture, ``rst_core_n`` through the scan-mode reset bypass to the synchronous reset of every
  register, -0.83 ns, with the 5 ns budget of a static input and nothing buffered for it.

Utilization was 49.7% of the core less the keep-out with the planned 2,140 um core. The
floorplan check failed on it and on the phase counter's register name, which was then added to
the plain registers the check allows.

What followed: the depth sweep (``DELAY_DEPTH`` 48), ``repair_timing`` after ``repair_design``,
and an estimate of the forwarded clock's own delay in the placement reports (run P3).
