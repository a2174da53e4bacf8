Wide trunk wires on every clock level
=====================================

The latest sink of the pix tree at ss, 3.407 ns in shift against the 3.5 ns
limit, is a level unit register behind ``u_level_clock_gate``. Its clock path
on the layout of 8a53ade, with the flow's extraction, runs through the root mux,
six inverters to the gate, the gate and five more stages::

   0.526    0.636 ^ u_pix_clock_mux.u_mux/X (sky130_fd_sc_hd__mux2_4)
   0.248    0.886 v clkbuf_0__00514_/Y (sky130_fd_sc_hd__clkinv_16)
   0.311    1.445 v clkbuf_3_0__f__00514_/Y (sky130_fd_sc_hd__clkinv_16)
   0.135    2.055 ^ clkbuf_leaf_1__00514_/Y (sky130_fd_sc_hd__clkinv_8)
   0.400    2.456 ^ u_level_clock_gate.u_gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   0.237    3.241 ^ clkbuf_4_0__f__00516_/Y (sky130_fd_sc_hd__clkinv_16)
   0.324    3.571 ^ clkbuf_leaf_4__00516_/X (sky130_fd_sc_hd__clkbuf_16)

Both gated subtrees come late. The 341 registers behind the level gate
average 3.350 ns and the 1,057 behind the engine gate 3.340 ns, against
3.246 ns for the whole tree. The trunk stages drive 0.12 to 0.27 pF, mostly
wire, while the tree builder gives a non-default rule only to the upper half of
its levels, and none inside the gated subtrees (29 nets on the layout).

Attempt
-------

The tree was built again on the placement of 8a53ade with
``clock_tree_synthesis -apply_ndr full``, which puts the rule of double width
and spacing on every clock net but those at the registers (167 nets), and the
layout was taken through global and detailed routing, the routed repair and
GDS. The tree builder's own estimate ignores the rule, so the tree came out
identical at the clock-tree stage (pix 3.105 to 3.365 ns in both runs), and
the attempt could only be judged on the routed layout. Routing ended with no
marker. The project's clock report and the sign-off's ``parasitics``,
``corners``, ``slack``, ``clocks`` and ``electrical`` checks were run on it,
and all passed.

.. list-table:: pix tree and timing at ss, routed
   :header-rows: 1

   * - Figure
     - 8a53ade (half the levels)
     - Every level but the leaves
   * - Latest sink, shift
     - 3.407 ns
     - 3.273 ns
   * - Latest sink with the 5% late derate, shift
     - 3.578 ns
     - 3.436 ns
   * - Latest sink, func
     - 3.296 ns
     - 3.161 ns
   * - Skew of the pix tree (project's report)
     - 0.319 ns
     - 0.246 ns
   * - Clock skew (sign-off's figure)
     - 0.360 ns
     - 0.377 ns
   * - Port skew (sign-off's figure)
     - 0.182 ns
     - 0.241 ns
   * - Setup slack, func
     - +0.403 ns
     - +0.505 ns
   * - Hold slack, worst corner
     - +0.097 ns
     - +0.142 ns
   * - Hold cells
     - 146 (0.20% of cell area)
     - 640 (0.81%)

Result
------

The rule gains 0.134 ns of insertion delay and 0.1 ns of setup slack, but it
is not taken. The routed repair added 533 hold cells where it had added 38
before, and the sign-off's own clock and port skew figures rose. The hold
cells in front of ``u_config_sync`` grew from 73 to 287, those in the video
timing from 14 to 98, in the spread engine from 10 to 67 and in the pixel path
from 4 to 49. The repair reported 37 endpoints with hold misses when it began
(61 before). Timed one mode and corner at a time, with the kit's minimum-RC
extraction, the two routed layouts before the repair read the same hold at ff
to 10 ps:
worst -0.04 ns in func and -0.02 ns in shift, with -0.12 and -0.08 ns of
TNS, in both runs. The extra hold cells most likely answer misses that the repair
sees with both corners loaded and one extraction for both, and that timing one
corner at a time does not show. Before the rule is taken again, the routed
repair would time one corner per session.

Not run on this layout: DRC, LVS, power, IR drop and the gate-level runs.
