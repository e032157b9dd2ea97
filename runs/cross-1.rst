cross-1: clock-domain crossings
===============================

``signoff run --only crossings`` searched the synthesized and placed netlists of run place-3 in
the func and mbist modes (shift only shifts the chains and is not searched). The first run, with
no ``[[crossing]]`` entry, found 62 crossings in each mode::

    fail unlisted/func: 62 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to
    u_reset_cfg.stage1_q (cfg_clk), jtag_trst_n (asynchronous) to u_reset_jtag.stage1_q
    (jtag_tck), rst_n (asynchronous) to u_cfg.u_reset_core_cfg.stage1_q (cfg_clk) and 12 more

They fall into six groups, each now an entry of ``signoff/isq.toml``:

.. list-table::
   :header-rows: 1

   * - Scheme
     - Sources
     - Crossing
   * - reset
     - ``rst_n``, ``cfg_rst_n``, ``jtag_trst_n``
     - asynchronous assertion, release through a two-flop synchronizer per domain
   * - synchronizer
     - ``u_cfg.port_req_q``, ``u_cfg.ack_level_q``
     - register-port request into clk, acknowledge back into cfg_clk
   * - synchronizer
     - ``u_tap.mbist_start_req``, ``u_mbist.start_ack``, ``u_mbist.mbist_done``, ``u_mbist.hold``
     - MBIST start from jtag_tck, its acknowledge, done and the drain hold
   * - qualified
     - ``u_cfg.port_write_q``, ``port_addr_q``, ``port_wdata_q``
     - held while the request is open, taken after the synchronized request
   * - qualified
     - ``u_cfg.read_data_q``
     - held until the request falls, taken after the synchronized acknowledge
   * - qualified
     - ``u_mbist.mbist_fail_map``
     - held once MBIST is done, taken after the synchronized done level

With them the check passed 10 of 10 items in 132 seconds. The search is structural: Gray coding,
pulse widths and the stability of the qualified data are left to the bench (register port under
traffic, resets, MBIST through the TAP). The check must run again on the final netlist.
