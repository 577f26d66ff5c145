r56: the testbench's clocks declared with their start values
============================================================

A run's random traffic depended on the start value of the testbench's ``core_clk``, which was declared
without one: the ordering run sent 12,996 keys from a start of zeros and 12,911 from ones, so a mutant
could be caught from one start and missed from another (doc/checks.rst).

Change
------

The testbench against release 1.1 (``git diff 6041372 -- tb/``), the same in ``tb/lfe_tb.sv`` and
``tb/lfe_reset_x_tb.sv``::

  -  logic core_clk;
  +  logic core_clk = 1'b0;
  -  logic mgmt_clk;
  +  logic mgmt_clk = 1'b0;

There are no other clocks, and nothing else in ``tb/`` changed. Read for other state that a start value
reaches: the model and the stimulus class are two-state and start at 0 in both simulators; the ports are
driven by the main initial block at time 0 and the design's outputs are judged only after reset; the
``held_*`` variables are written before they are read. From a start of ones the reset pins fall at time
0, which reaches only the design's reset synchronizers, and no testbench process waits on them.

``make bench-starts`` (``tools/bench.mk``, ``scripts/bench_starts.py``) runs the 11 runs of the
sign-off's list, with ``+period_ns=1.176`` last, from zeros, ones and two random starts with seeds 11 and
12, in Verilator (``+verilator+rand+reset+0``, ``+1``, ``+2`` with ``+verilator+seed+N``) and in the
second simulator's two-state mode. Each run must pass, and its output must equal that of the zeros start
of its simulator, with only Verilator's two closing lines of wall and CPU time left out. Icarus Verilog
cannot take part: it has no option for a start state and does not compile the testbench's model.

Runs
----

On the old declarations (the testbench change stashed), the target failed::

  verilator test=ordering: zeros and ones differ at line 6:
    zeros: [9080] setup done
    ones: [9106] setup done
  bench starts: FAIL, 10 problems

The random run, and every run from the two random starts, matched zeros; the second simulator passed,
since it draws nothing on idle cycles. On the new declarations::

  bench starts: PASS, every run passed and printed the same lines from each start (88 runs)

in 457 s at 4 threads from an empty build folder, about 140 s of it Verilator's build. With CI at about
750 s of its 1,200 s aim, the target runs in ``make signoff`` beside ``reset-x``, not in CI.

The sign-off's mutants check at each level (``--only mutants``, 4 jobs)::

  lfe_partition  PASS  mutants  all: 30 of 30 caught (1 set aside); control: 20 of 20 caught
  lfe_top        PASS  mutants  all: 30 of 30 caught (1 set aside); control: 20 of 20 caught

``--only lock,design,bench,coverage`` passed at both levels, ``reset-x`` passed, and ``make bench``
passed 22 runs. The bench figures are unchanged from every start: 4.000 lookups a cycle (workload), key
to result 14 cycles (latency), depth to remap 6 cycles (remap). No mutant survived, so no case was added.

Weaknesses
----------

* Verilator and the second simulator still run different traffic (12,996 against 13,001 keys in the
  ordering run), because Verilator evaluates ``rnd()`` in the unused arm of the key driver's idle
  branch. Mending it needs a testbench change beyond the declarations, which this release does not make.
* The second simulator's two-state mode is marked as a trial in its own help.
* Four starts are a sample, not a proof.
* ``make bench`` runs four jobs of the second simulator, which take about two cores each.
