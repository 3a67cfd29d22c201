RTL changes after the freeze
============================

The RTL of commit ccb6844 is frozen. Each change after it is listed here with the report that called
for it.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Effect
   * - ``psp_top``: the four ``out*_desc`` ports take the slices' descriptors through a mask that ties
       the 53 reserved bits of each descriptor to zero at the top.
     - The top's early sign-off run on its synthesized netlist (``signoff run signoff/psp_top.toml
       --early``) failed its constrained check: ``212 endpoints are unconstrained: out0_desc[431],
       out0_desc[436] ...``. The reserved bits were outputs of the slice's timing view, which has no arc
       to a constant output, so the top saw them as undriven by any timed path.
     - The reserved bits are constants of the top, as the interface specification (Descriptor) states,
       and the allowance for constant outputs in the top's sign-off configuration covers them. The
       slice is unchanged.
   * - ``psp_kdf``: ``last_round`` is a register, set with the round count, in place of a compare
       of the count.
     - Placement of the top (run t5, the slice's clock-tree view) read -119 ps at the slow corner,
       worst from ``u_kdf/round[0]_reg`` to ``u_kdf/g_sbox[5].u_sbox.data_in[4]_reg``: the compare,
       the block-end and start terms and a fanout tree of buffers to the 128 state registers' selects.
     - The compare leaves the path. The next placement (t6) read -117 ps on another path, from
       ``u_kdf/next_valid_reg`` to ``u_key_manager/copy_valid[3]_reg``, and TNS went from -13.2 to
       -6.1 ns. The top's bench and coverage pass with the change, with ``key_cycles`` still 56.
   * - ``psp_kdf``: ``start``, ``first_end`` and ``block_end`` are registers, set in the cycle
       before from the registers that decide them, and each 32-bit column of the state register has
       its own copy of its two selects (``load_init_dup`` and ``load_round_dup``). A round still
       takes two cycles, and the ports see the same values in the same cycles.
     - The top's sign-off run on t14 read -37 ps at the slow corner in mode func, worst from
       ``u_kdf/phase_b_reg`` to ``u_kdf/g_sbox[9].u_sbox.data_in[3]_reg`` (arrival 1.638 ns against
       1.601 ns required). The path went through the B-cycle, block-end and start terms and a fanout
       tree of buffers to the 128 state registers' selects, ten cells after the phase register.
     - The phase register no longer reaches the state register. In a synthesis of ``psp_kdf`` alone
       (Yosys and ABC on the RVT cells at the slow corner, no placement) the selects reach the state
       register through four cells, 359 ps after the clock, where the phase register took eight
       cells and 552 ps before. The decisions made a cycle early reach their eleven registers
       within 504 ps. The top's bench passes on the RTL with ``key_cycles`` still 56.0. Coverage
       and mutants were not run again, and the routed effect waits for the next top run.
   * - ``psp_pkt_queue``: the head waits the cycle after its length arrives only if its full beats
       did not already reach past the first 16 bytes of its encrypted region (``head_fresh``).
     - The slice bench's hit-latency test from the interface specification (a three-beat hit with a
       pause of 0 to 7 cycles before its last beat, at both lane phases) failed: with a 4-cycle
       pause the first beat left 14 cycles after the first came in, against at most 13. The head
       was held a cycle for a length check whose answer was already known, and that cycle pushed
       its start to the next read phase.
     - The slice bench passes with the test (15 of 15 runs, hit latency 12 cycles, 421.9 Gb/s).
       The slice's routed run r9 was built from the RTL before this change; mutants were not run
       again on it.
   * - ``psp_key_cache``: the tag SRAMs take a broadcast's two places as their address only in a
       cycle in which the cache's fill engine reads them (``fill_takes & engine_read``).
     - A broadcast taken while the generation clear was writing (``SCRUB_WRITE``, which holds the
       engine's read off) steered the clear's zero tag to the broadcast's two places. The entry at
       the clear's own index kept its valid bit, ``sts_gen_busy`` fell, and after a second rotation
       back to that generation packets of SPIs cached before it hit with the key of the retired
       master key. The slice bench's new test ``clear_fills`` (a clear with slot-1 broadcasts
       arriving during it, the slot rotated back, the 300 SPIs cached before sent again) found 2 to 8
       of 300 packets wrong on seeds 1 to 20 before the change.
     - ``clear_fills`` passes on seeds 1 to 20 with 0 of 300 wrong, and the other runs of the slice
       bench pass. No other writer of the tag ports can be steered: the lookup's read excludes every
       write, the reset clear excludes lookups and fills, the engine's read and write exclude the
       clear's hold and each other, and the clear reads only while the engine is idle. The slice was
       routed again from this RTL (r11).
