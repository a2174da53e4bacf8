Constraints against the early sign-off
======================================

The first flow run stopped while reading the SDC::

   [ERROR STA-0100] set_max_transition: a Pin can't be used here.

An SDC slew limit can name the design, ports or clocks, but never pins. Both
SDCs now set a design-wide limit of 0.75 ns. The SRAM address and mask pins,
which the macros' Liberty limits to 40 ps, are held to 0.15 ns by the layout's
run-time copy of that Liberty (a buf_4 at the pin gives this at ss into up to
30 fF) and are listed under ``[[timing.macro_pin]]``.

The first early sign-off on the placed DEF then failed in shift mode::

   FAIL sdc 21 of 23: input_delay/shift: cfg_addr[0] ... and 107 more: no [[timing.port]] gives input_ns
                      output_delay/shift: cfg_ack ... and 117 more: no [[timing.port]] gives output_ns

The specification's port budgets are for the functional mode. In shift every
functional port still reaches the data pin of a scan flip-flop, so the shift
SDC times it against ``scan_clk`` with 16 ns, and ``signoff/ldim.toml`` now has
an entry for those ports in shift. After the change the early run gave SIGNOFF
PARTIAL with lock, placement, exceptions, constrained and sdc passing.

The failures that CI must catch were each shown once:

- an unconnected supply: an outline with the notch on a row edge lost that
  row's upper rail, and the grid step stopped on a failed connectivity check
  of VDD (48 taps cut off; the line stands in ``tools/log_excerpts.rst``),
- an illegal macro: ``make check-floorplan-case`` moves coef 1 to 10 um from
  coef 0 in a copy of the placed DEF and the floorplan check fails it,
- a constraint that matches nothing and an unconstrained input: a copy of the
  functional SDC with ``led_ready`` misspelled fails both ``constrained`` and
  ``sdc`` in the early sign-off.

The design-wide slew limit was compared at placement:

.. list-table::
   :header-rows: 1

   * - Limit
     - Buffers inserted
     - Utilization after placement
     - func WNS at ss
   * - 0.75 ns
     - 887
     - 52.5%
     - +0.762 ns
   * - 1.5 ns
     - 570
     - 49.1%
     - +0.897 ns

The 0.75 ns limit was kept, so that the SRAM pins that sign-off holds to the
SDC's limit stay close to what the layout gives them.
