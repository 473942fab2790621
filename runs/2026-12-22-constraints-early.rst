Constraints by mode, early sign-off run
=======================================

We ran the sign-off command's early checks on the placed database
``build/flow/results/3_3_place_gp.def`` with the three mode files
``constraints/func.sdc``, ``shift.sdc`` and ``mbist.sdc``.

MBIST mode and the sample clock
-------------------------------

A timing session on the placed database with the first ``mbist.sdc``, which
left ``clk_samp`` out, found the sample domain unclocked::

    Warning: There are 110 unclocked register/latch pins.
      u_core.u_frontend.agc_accum[0]$_DFF_PP0_/CLK
    Warning: There are 7 output ports missing set_output_delay.

MBIST holds only the core datapath in reset, and the board keeps
``clk_samp`` running, so the sample domain is live during MBIST. We now
create ``clk_samp`` in ``mbist`` as in ``func``. The sign-off limits already
list ``clk_samp`` for both modes.

Result
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock
     - pass
   * - exceptions
     - pass, 3 of 3
   * - constrained
     - pass, 26 of 26, every mode and corner
   * - sdc
     - fail, 22 of 31

Every ``sdc`` failure has the same cause. The SDC gives a delay or a load
that no ``[[timing.port]]`` entry of the limits states::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 3 more: no [[timing.port]] gives input_ns (the SDC has [0, 3] ns ...)
    fail load/func: fault, irq, scan_out[0] and 6 more: no [[timing.port]] gives load_ff (the SDC has 0)

The missing entries are the scan ports in every mode, every data port in
``shift``, the sample and SPI ports in ``mbist``, and a board load for the
4 mA outputs (``spi_miso``, ``irq``, ``fault``, ``scan_out``). They belong in
the sign-off configuration, and the SDC follows once they are set.

Not checked
-----------

The early run judges no slack, no clock latency and no reference pins.
``irq``, ``fault`` and ``rst_n`` are timed by their ``set_max_delay`` alone.
