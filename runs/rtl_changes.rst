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
