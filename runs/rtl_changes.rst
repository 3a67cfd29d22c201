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
