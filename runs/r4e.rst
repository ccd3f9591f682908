r4e: ECO on the routed r4 database
==================================

The ECO stage read r4's database with sign-off's own SPEF for SS and FF, and started from exactly sign-off's figures
(setup -13.73 ps, hold -8.84 ps). It buffered the eight ports that met logic (``m_axis_tready``, ``rst_n``,
``s_axis_tvalid``, ``scan_in[4]``, ``scan_in[6]``, ``scan_mode``, ``tap_tdi``, ``tap_trst_n``), repaired slew on six
nets, setup on 83 endpoints and hold on 582, and routed the 649 touched nets again. The first attempt stopped in hold
repair (RSZ-3009), which could not insert a buffer behind a port buffer marked dont_touch; the mark is now lifted
before hold repair. The patch routed with no violation in 24 minutes, most of it spent on pin access and on sweeping
the whole die.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r4
     - r4e
   * - setup, SS
     - -13.7 ps, 58 endpoints, TNS -310 ps
     - -0.8 ps, 2 endpoints, TNS -1.6 ps
   * - hold, TT and FF
     - -1.0 ps and -8.8 ps
     - met
   * - slew over 0.32 ns
     - 10 pins, up to 0.370 ns
     - 2 pins, up to 0.328 ns
   * - ports without a buffer
     - 7
     - 0
   * - DRC M7.W.3 in the windows drawn
     - 4
     - 2
   * - cells
     - 84,430
     - 85,038

The remaining setup path runs from ``lookup_pipeline.u_request_window.entry[54]`` to ``p4_bank_start[77]``, and the
remaining slew sits on ``scan_out_buffer_14/Y`` and one gate. A second round on r4e's own extraction was not run. The
project's clock report on r4e (its own extraction) gives 385.9 ps insertion and 89.4 ps skew at SS, with the SRAM
clock pins as the latest sinks, 300.3 ps and 65.8 ps at TT, and 254.9 ps and 52.8 ps at FF.
