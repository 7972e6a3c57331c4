Twenty-third sign-off run: a last ECO round with repair_design
==============================================================

The last ECO round of ``flow/eco.tcl`` at commit ``3114bd1`` ran again from
the twenty-second run's second round (``6_eco2``): it opened the
incremental global routing first, ran ``repair_design`` on the
pessimistic wires, and gave ``u_llr_buffer.held[10]`` two ``sg13g2_buf_1``
of clock delay. ``repair_design`` found 5 slew and 10 fanout violations and
inserted 12 buffers in 15 nets. ``make signoff KEEP_BUILD=1 THREADS=12
SIGNOFF_FLAGS=--record`` from a clone of ``3114bd1`` was stopped after the
timing checks, which had decided the next step:

::

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst _088909_/A1 2.519 ns (at most 2.507), _090524_/A 2.519 ns (at most 2.507)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.60824 ns (at least 0), u_llr_buffer.write_pointer[2]$_DFF_PN0_/Q to u_llr_buffer.held[8]$_DFF_PN0_/D; 10 of 17080 endpoints miss, by 3.449 ns in all

Every check before them passed (lock, design, size, structure, antenna,
placement, equiv, bench, crossings, grid, corners). The skew buffers'
nets are now routed, so parasitics pass, but the buffers of
``repair_design``, which the ECO times without wires, put 0.6 ns on the
LLR buffer's count-to-held paths, as the comment at the top of the ECO
warns. Ten of the violations that it found were fanout in the resizer's
view, a limit on which sign-off's electrical check had found no pin over.

Two last rounds from the same ``6_eco2`` followed side by side: one with
the skew buffers alone, and one with ``repair_design`` after the fanout
limit is set aside (``set_max_fanout 1000``).
