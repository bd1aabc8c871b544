Run 011: second full sign-off
=============================

The flow of commit 2b5da82 (the pin registers of the extractor without the
``fft_valid`` clock gate, distinct clock net names, gated ``scan_out``) was
built to GDS and ``signoff run signoff/datca_cim.toml -j 4`` ran on it from
the main checkout. After 85 minutes the run was stopped in its DRC step, whose
result on this grid was known from run 010, to take the grid fix of run 012.

==================  ======================================================
group               result
==================  ======================================================
passed              lock, design, size, bench (11), coverage (100% lines,
                    98% branches), mutants (30 of 30, 17 of 20), grid,
                    equiv, rtl, placement, lvs, macros, parasitics, slack
                    (36 of 36), corners, exceptions, constrained, clocks
                    (16 of 16), sdc, power (4 of 4), routing (6 of 6),
                    gatesim (14 of 14), ir (2 of 2)
failed              structure (lockup latch and the OKAY responses not
                    listed), crossings (clk and axi_clk not declared
                    related), electrical (``port_buffers``: the new
                    ``scan_out`` gates drove the ports directly)
not reached         drc, goals, record
==================  ======================================================

The flow's own figures on this layout were setup +28.4 ps at SS and hold
+1.9 ps at FF, with hold buffers at 5.24% of the cell area and the clock
spread 49 ps with the SRAM pins. Static drop was 1.67% on VDD over the 16 M9
pin shapes, at 226 mW on the workload::

   Worstcase IR drop: 1.17e-02 V
   Percentage drop  : 1.67 %

The structure and crossings entries went into the sign-off configuration
(def8753) and passed on the same netlist in a run of those two groups. The
scan outputs got a kept buffer each (27fc74e).
