006: whole sign-off of both levels and the project's own checks
================================================================

Commit a83dc0a, built from RTL to GDS with ``make top-route`` (the tile of run
003 unchanged, the top with the RTL of commit e432721 and the power grid of run
005), then ``signoff run signoff/eq_tile.toml`` and ``signoff run
signoff/belitung_eq.toml`` in full, one after the other at 8 threads, and the
project's own checks on the routed netlists
(``make -f tools/checks.mk flat-timing skew scan-shift x-check``,
scripts/vt_share.py and both floorplan checks).

.. image:: top_layout.png
   :alt: routed top, eight tiles in two columns over the SRAM strip

Both levels gave SIGNOFF PASS::

    SIGNOFF PASS eq_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS belitung_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_tile
     - belitung_eq
   * - setup at SS, ``func`` (ps)
     - +34.8
     - +55.9
   * - hold at FF, ``func`` (ps)
     - +7.6
     - +6.8
   * - setup at SS, ``shift`` (ps)
     - +9,034.8
     - +670.3
   * - cells at synthesis (buffers and ties aside)
     - 18,782 (4,590 registers)
     - 22,639 (5,452 registers, 32 macros)
   * - cells routed (no fill or tap)
     - 23,429
     - 48,586
   * - utilization
     - 62.6%
     - 76.0%
   * - register skew, port skew (ps)
     - 10.5, 3.4
     - 50.1, 26.3
   * - clock slew (ps)
     - 26.9
     - 41.7
   * - static IR drop
     - 0.29%
     - VDD 1.87%, VSS 1.32%
   * - power at TT (workload)
     - 10.39 mW
     - 313 mW
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100% (6 of 846 points excluded)
   * - mutants caught, all and control
     - 29 of 30, 14 of 20
     - 26 of 30, 19 of 20

Extracts of the top's report::

    PASS  slack    setup/func/SS  0.055918 ns, u_feeder.first_word_q[1] to g_feed_bank[15]/wdata_in[26]
                   hold/func/FF   0.006823 ns
    PASS  ir       1.8699 % (at most 2), 13.1 mV at g_dec_bank[3].u_ram.u_macro (222.62, 24.72)
                   1.3221 % (at most 2), 9.25 mV at g_feed_bank[8].u_ram.u_macro (5.476, 64.08)
    PASS  crossings  0 crossings with no [[crossing]] entry
    PASS  levels   /var/cache/belitung-eq/build/signoff-eq_tile/report.json says PASS
    PASS  mutants  86.667 % (at least 85), 26 of 30 caught; 95 % (at least 70), 19 of 20 caught

The project's own checks, all passing::

    flat    func  ss  setup  +27.509 ps  u_tile_0/u_ffe.equalized[49]/D
            func  ff  hold    +7.126 ps  u_feeder.input_triples[361]/SI
            shift ss  setup +664.320 ps, shift ff hold +7.126 ps
    skew    ss  clk 41,629 registers 57.3 ps, SRAMs 43.3 ps, cfg_clk 15.1 ps
            ff  clk 38.7 ps, SRAMs 25.0 ps, cfg_clk 14.7 ps (limit 100 ps)
    scan    tile 8 chains of 573 to 574 flops; top 10 chains, 42,160 flops: PASS
    x       118 control outputs known after reset: PASS
    SLVT    tile 3.4%, top 7.8% (limit 32%)
    floorplan checks of both levels: PASS (0 faults)

Flat setup (+27.5 ps) lies 7 ps below the tile's own sign-off, on a path inside
tile 0's FFE that the top's sign-off times through the tile's timing view. Its
cause (the clock edge at the tile's pin, or parasitics read by path) has not
been analyzed.

Mutants that survived:

* tile: five valid bits of the tile's pipelines with a lost or inverted reset
  (eq_ffe.sv:87 and 128, eq_rotation.sv:40 and 45, eq_error_pack.sv:173,
  eq_dfe.sv:100 and 169), which show only when a core reset cuts into a block
  that is still in the pipeline;
* top: a rounding carry of the FFE sum (eq_ffe.sv:99), bit 3 of bank 4's read
  index in the output sequencer, the write and read clocks of an SRAM wrapper
  inverted, and the reset value of the FFE delay line (eq_ffe.sv:56).

They are listed as weaknesses of the bench in the README, and better tests for
them are the next work.

Not checked: antennas, since the kit has no rules; the inside of the SRAMs,
which are black boxes with typical-only views, so figures through them are
estimates; the top's own abstract and timing models, which are not written
yet.
