010: stronger macro grid, routing capacity by layer, clean clone
================================================================

``make signoff SIGNOFF_CORES=12`` ran on a fresh clone of commit 612f89a (the M7 straps every
5.4 um, the routing capacity by layer of ``flow/scripts/route_layers.tcl`` and detailed routing
held to iterations 0 to 4). The machine was replaced while sign-off's project scripts ran, so
the build, its logs and sign-off's report are lost and the wall time to the end is not known.
What follows was read from the log while the run went on.

==================  ========  ==========================================================
stage               time      result
==================  ========  ==========================================================
synthesis           2:10
floorplan           ~1:40
placement           14:48     global 6:59, resize 3:00, detailed 4:49
clock tree          12:27     worst setup +10.3 ps, hold +4.8 ps (placement parasitics)
global route        18:43     no overflow, M2 57 % and M7 4 % used; 812 hold buffers;
                              worst setup -18.13 ps
detailed route      2:01:37   markers at the end of each iteration's progress lines:
                              18,699, 2,829, 1,861, 45, 8
fill, GDS, report   ~7:30
==================  ========  ==========================================================

The worst setup path at global route ends at the enable of the clock gate ``_138869_``, which
gates ``match_queue.head_buffer`` (79 sinks). It starts at ``match_queue.head_match[1]``, behind
a clock gate of its own, whose clock arrives at 381 ps while the gate's clock arrives at 202 ps,
and passes about 27 levels of logic. With placement parasitics the same path had +21.9 ps.

The progress lines count before each iteration's last check: in run 011, which repeated this
run's first iterations, the first iteration's lines ended at 18,699 and its count after the
check was 31,655. Of the 8 router markers after iteration 4: one M2 end-of-line spacing, three M2 and one M3
end-of-line keep-out, one M3 spacing and two found by the recheck.

Sign-off items read from the log before the end (``signoff run signoff/chiemsee_pau.toml -j 12``):

- passed: lock, placement, size, structure, design, grid, bench, crossings, equiv, coverage,
  macros, parasitics, corners, power, gatesim, mutants, rtl, constrained, exceptions;
- lvs, ir and drc passed: the static drop that failed at 5.25 % in run 009 is gone with the
  new grid (1.15 % on VDD and 1.11 % on VSS in a drop analysis of run 009's routed database
  with the new grid, sign-off's resistances and its 8 mW per force macro);
- electrical failed on slew in both modes: 124 pins at SS (worst 369 ps at ``input915/A``,
  driven by the hold buffer ``hold24682``), 56 at TT and 81 at FF (worst 351 ps and 364 ps at
  ``_108519_/B1``);
- slack: hold at FF in func mode passed; in shift mode hold failed by 5.8 ps at TT and 10.5 ps
  at FF on one endpoint, ``scan_in[7]`` to ``force_bank[0].pipeline.add_value[13]/SI``;
- clocks stayed open; setup, routing and the remaining items were not seen.

Not done: the record of the sign-off figures (lost with the machine), and every fix that
these items call for. Run 011 repeats the run with more router iterations.
