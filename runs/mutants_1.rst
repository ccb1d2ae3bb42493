Mutants, first passing draw
===========================

``signoff run signoff/NAME.toml --only coverage,mutants`` on each level, as CI runs it. The first
draw on the top level caught 23 of 30 mutants (76.7%, below the 85% bar). The testbench then
gained exact conflict counts, a watermark threshold and eviction-order test on a known chunk
occupancy, a near-full bank with the launch port held, and checks of the reset edges. The same
draw now gives:

==========  ===================  =====================  =========
Level       All (of 30)          Control (of 20)        Coverage
==========  ===================  =====================  =========
exuma_rsd   28 caught (93.3%)    18 caught (90%)        passed
rsd_bank    27 caught            pass, 4 survivors      passed
rsd_lookup  28 caught            pass, 4 survivors      passed
==========  ===================  =====================  =========

Survivors, with the reason where one is known:

- ``rsd_bank_chunks.sv:59`` free count bit 6 stuck at 1 (top draw). At 24 bins and an
  eight-wave launch queue a bank never falls to one free chunk, the only state in which this
  count matters, so no test reaches it.
- ``rsd_xbar.sv:50`` one crossbar match bit stuck at 1 (top draw). Not analysed.
- ``rsd_bank_reader.sv:110`` reads always beat writes (control). It costs throughput only
  (workload 3.291 against 3.309), inside the plan's budget for bank stalls, so no bound that the
  specification justifies catches it.
- ``rsd_bank_reader.sv:132`` ``&done`` stuck at 1 (control). Equivalent by reasoning: the last
  chunk returns only after every macro has read all its beats, so ``&done`` already holds
  whenever the wave finishes. Not proved by the tool.
- Bank draw: the free-chunk search (``rsd_bank_first_set.sv:24``), the launch queue's waiting
  flag, a constant in the reader's chunk-written test, one write-queue hazard bit, the age
  saturation (twice) and the miss-wait term. Lookup draw: one conflict event bit, the
  high-part test of one lane's geometry index, three arbiter pointer and loss terms, and one
  lane's early port reset. These rest on the same partition benches and are not analysed yet.

Coverage exclusions: none.
