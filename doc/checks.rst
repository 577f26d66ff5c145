Own checks
==========

The sign-off command judges timing at each level, the power grid, static IR drop and the layout. A few
targets of the requirements lie outside what it measures: the SLVT share, the partition's utilization,
the placed size against the estimate, and timing and clock skew across the hierarchy, where the top is
otherwise timed against the partition's Liberty view. The project's scripts in scripts/ measure
these (the bump and IR source scripts lie with the flow, in flow/top/ and flow/partition/), and one more draws the IR drop maps that are handed over with each grid change. Each script
prints its progress, prints ``ok`` or ``MISS`` for every item it judges, and exits with 1 on a miss. An
input that is missing or cannot be read is a miss too, never a pass.

You run each check with make from the repository's root, and each has a second target that runs it
on its bad inputs in tests/cases/, which it must fail with a given line:

======================  ==============================  ===========================  =====================
Check                   Target                          Bad inputs                   Script
======================  ==============================  ===========================  =====================
SLVT share              ``check-slvt``                  ``slvt_*.case``              check_slvt.py
Placed cell count       ``check-cell-count``            ``count_cells_*.case``       count_cells.py
Partition utilization   ``check-utilization``           ``utilization_*.case``       check_utilization.py
Flat timing and skew    ``check-flat-timing``           ``flat_timing_*.case``       flat_timing.py
IR drop maps            ``check-ir-maps``               ``ir_maps_*.case``           ir_maps.py
Buses at the corner     ``check-bus-routes``            ``bus_routes_*.case``        check_bus_routes.py
Notch of the views      ``check-notch``                 ``notch_*.case``             check_notch.py
Views read back         ``check-views``                 two made by the target       read_back_views.tcl
Bump sources            ``bump-sources-top``            ``bump_sources_*.case``      bump_sources.py
Bump origin sweep       ``bump-sweep-top``              ``bump_sweep_*.case``        bump_sweep.py
Partition IR sources    ``ir-sources-partition``        ``ir_sources_*.case``        ir_sources.py
Hold repair census      ``hold-census-top``,            a missing SPEF, made by      hold_census.tcl and
                        ``hold-census-partition``       the target                   hold_census.py
ECO figures             ``eco-figures``                 ``eco_figures_*.case``       eco_figures.py
ECO views               ``check-lef-eco``,              none                         the rules in
                        ``check-views-eco``,                                         flow/eco/eco.mk
                        ``check-notch-eco``
======================  ==============================  ===========================  =====================

``make checks-eco`` runs the checks of an ECO top on its final layout and its sign-off run, the
high-water top of release 1.2 by default and the next-hop access top of release 1.2.1 with
``ECO_NAME=lfe_top_nexthop_access``: the ECO figures, SLVT, flat timing and skew, the routed buses, the IR maps, the hold census, the scan
shift simulation, the four-state reset check and the bench from four start states on the patched RTL.
The ECO figures compare the ECO's final DEF with its base top's: cells added, removed, resized and
moved, and release nets rerouted. They fail when more cells are added than 1.5 times the cells that
synthesis adds for the patch (unless ``signoff/pending`` lists that miss under the sign-off's goal, when
they print it as open), when a release cell moves or is resized, when a removed cell is not a dead gate of
the import stage's report, or when an added cell lacks the ECO's names.

The cases' target is the check's name followed by ``-cases`` (``make check-slvt-cases``), and for the
three writers of IR sources it is ``check-bump-sources-cases`` and ``check-ir-sources-cases``. The
bump sweep's cases run with the bump sources' cases. A case file gives the script's arguments on its
``args`` line and the line that it must print on its ``expect`` line. Reports go to build/checks/.

The checks read the last layout of each level and build nothing. By default that is the final DEF and
netlist of each level. While a level's flow stops short of them, you name an earlier stage on make's
command line:

.. code-block:: sh

   make check-slvt CHECK_TOP_DEF=build/lfe_top/8_detail_place.def

============================  ===============================================  ===================================
Variable                      Default                                          Used by
============================  ===============================================  ===================================
``CHECK_PARTITION_DEF``       build/lfe_partition/final/lfe_partition.def      SLVT, cell count, utilization
``CHECK_TOP_DEF``             build/lfe_top/final/lfe_top.def                  SLVT, cell count
``CHECK_PARTITION_LEF``       build/lfe_partition/views/lfe_partition.lef      SLVT and cell count at the top
``CHECK_SYNTH_SUMMARY``       build/lfe_partition/synth/reports/summary.txt    utilization
``FLAT_TOP_NETLIST``          build/lfe_top/final/lfe_top.v                    flat timing
``FLAT_PARTITION_NETLIST``    build/lfe_partition/final/lfe_partition.v        flat timing
``FLAT_SPEF``                 none                                             flat timing
``IR_PARTITION_RUN``          build/signoff/lfe_partition                      IR maps
``IR_TOP_RUN``                build/signoff/lfe_top                            IR maps
============================  ===============================================  ===================================

Standard cells
--------------

The SLVT, cell count and utilization checks share one census of a DEF (scripts/cell_census.py). It
reads each component's master and takes its class from the kit's LEF files of the three Vts and both
SRAMs, plus any LEF you add (the partition's abstract at the top). Standard cells are every placed cell
but these classes:

=====================  =============================================
LEF class              Cells of the kit
=====================  =============================================
``CORE SPACER``        fillers (``FILLER*``) and decap cells (``DECAP*``)
``CORE WELLTAP``       taps, which are also the end caps of each row
``ENDCAP``             none in this kit
``BLOCK``              the SRAMs and the hardened partition
=====================  =============================================

A master that no LEF describes, a component statement that cannot be read, or a count that differs
from the DEF's ``COMPONENTS`` line fails the check. The census agrees with the ``standard_cells`` line
of the flow's cell report of the same stage.

SLVT share
----------

The requirements (Targets) allow at most 28% of the cells at each level to be SLVT. The check counts
the standard cells whose master ends in ``_SL`` and prints the share of each Vt. The top is counted
alone, since its partitions are macros there. Run it on both levels with ``make check-slvt``. Its
inputs are ``CHECK_PARTITION_DEF``, ``CHECK_TOP_DEF`` and, for the top's partition master,
``CHECK_PARTITION_LEF``. A master of no known Vt fails the check.

Placed cell count
-----------------

The requirements give about 118,000 cells placed, and the design review (DR-11) sets ``QUEUE_DEPTH``
within 8 to 24 to the value whose placed total comes nearest that figure. The check prints the placed
standard cells of the partition and of the top, the total of four partitions and the top, its
difference from 118,000 in percent, and the ``QUEUE_DEPTH`` of rtl/lfe_pkg.sv. The check does not judge
the total, which is an estimate for sizing. It fails when a DEF is missing, cannot be read or holds an
unplaced component, and when ``QUEUE_DEPTH`` is missing or outside 8 to 24. Run it with
``make check-cell-count`` on the same inputs as the SLVT check.

Partition utilization
---------------------

The requirements (Targets) set the partition's starting utilization at 54%. The check reads the core
from the DEF's die less the core margin of flow/partition/settings.tcl, and the SRAMs' area from
their LEF and count. It holds the synthesized standard-cell area (``CHECK_SYNTH_SUMMARY``) and the
SRAMs together over the whole core to 54% within one point, which is how the floorplan sizes its core.
It also prints the synthesized and the placed cell area over the area beside the SRAMs, with and
without taps. Run it with ``make check-utilization``.

The channels between partitions, at most 12 um by the same targets, are measured from the top DEF's
partition placements and the partition's LEF size by the top floorplan check (``make check-top``),
so this check leaves them out.

Flat timing and skew
--------------------

The requirements (Targets) allow a skew of 100 ps through the hierarchy, and the design review (DR-10)
asks for it to be measured in both modes at the slow and the fast corner. The sign-off command times
the top against the partition's Liberty view, which hides the partition's registers, so this check
times the whole design flat in OpenSTA, one mode and one corner a session:

#. It merges the top's SPEF and the partition's SPEF of the corner into one SPEF of the whole design
   (scripts/merge_spef.py). Every partition net is written once for each copy, under the copy's name.
   A net that crosses a partition pin becomes one network, in which the copy's part is joined to the
   top's part at the partition pin node and the two parts' capacitance at that node is added.
#. It reads the kit's Liberty of the corner for LVT, RVT and SLVT, as the partition flow's settings
   list them, and both SRAMs' typical views.
#. It reads the partition netlist and the top netlist, links ``lfe_top``, and requires exactly the four
   copies ``u_partition_0`` to ``u_partition_3``.
#. It reads the merged SPEF and checks with ``report_parasitic_annotation`` that every driver has a
   network and that the network reaches every load of its net.
#. It reads the top's constraints of the mode (lfe_top_func.sdc or lfe_top_shift.sdc, then
   lfe_top.sdc), derates the bank SRAMs by 10% as the partition's constraints do, and propagates the
   clocks.

The merge is needed because the two levels' SPEFs, read one after the other with ``read_spef -path``
for each copy, give the tool two networks for one net at every partition pin, and it keeps only one of
them. The driver on one side then sees only its own side's wire, which makes hold across the pins too
pessimistic and setup too optimistic. The annotation report shows it as drivers whose network misses
a load.

The check fails on any of these:

* negative setup or hold slack
* a spread of more than 100 ps in the late rising clock arrival over every edge-triggered register of
  a clock, SRAMs aside, across the top and the four copies
* a register without an arrival
* a driver without parasitics, or with a load outside its network (an output with no net, or whose
  net has no load, is only counted)
* in scan shift, the hold of ``core_rst_n`` and ``mgmt_rst_n`` into the first stage of their
  synchronizers (``u_core_reset_sync.sync_stage_1`` and ``u_mgmt_reset_sync.sync_stage_1``) when it is
  negative, and also when the stage is not found or no timed path reaches it, since the hold is then
  not measured (the script's ``--reset-stages`` names other pins and stages)
* a SPEF that the merge cannot take: a line it cannot parse (a triple value, a coupling capacitor or a
  section other than the header, name map, ports and ``*D_NET`` nets), units or delimiters that differ
  between the levels, a net at a partition pin that one level's SPEF lacks, or a merged net whose pins
  do not form one network

Each session prints the arrival range of each level, so that you can see which level is early or late.
It also prints the worst setup and hold path through the partition pins, with the net at the crossing
and the wire capacitance, pin capacitance and wire delay that the session gives it. With test_mode
high it prints each reset pin's worst hold to any register as well, since the bypass takes the pins to
every register's reset. For each mode and corner, build/checks/flat_timing/ keeps the log, the worst
paths (``MODE_CORNER_paths.rpt``), the annotation report (``MODE_CORNER_annotation.rpt``) and every
register's arrival (``MODE_CORNER_arrivals.tsv``). The merged SPEF of each corner stays in its
inputs/ folder.

Run it with ``make check-flat-timing``. The inputs are ``FLAT_TOP_NETLIST``, ``FLAT_PARTITION_NETLIST``
and, once both levels are routed, the parasitics of each level and corner:

.. code-block:: sh

   make check-flat-timing FLAT_SPEF="top:slow=TOP_SLOW.spef partition:slow=PART_SLOW.spef top:fast=TOP_FAST.spef partition:fast=PART_FAST.spef"

Because the kit's extraction rules have a single corner, one SPEF of each level serves both corners.
A corner with one level's parasitics or none is read as given and timed with the missing wires left
out, so the report marks every figure as an estimate and does not judge the annotation. The script copies
the netlists and parasitics into build/checks/flat_timing/inputs first, so that all four sessions read
the same files while a flow writes new ones. Before a level has its clock tree, the clock arrivals
reflect an unbuffered clock net and say nothing about the skew of the finished design. Every figure
through an SRAM rests on a typical view and is an estimate.

IR drop maps
------------

The requirements ask for virus-run IR maps before and after each grid change. The sign-off command
measures static IR drop on the virus workload and judges it against each level's share of the limit (0.7%
in a partition and 1.7% at the top, from Laburnum-LFE plan, Power grid and IR drop). It writes a voltage
table of each supply net to the ir/ folder of its run. The map script reads those tables and draws a PNG
heat map of each supply net and level, with the worst drop of each bin from blue (none) to red (the top
of the scale) and a colour bar from 0 to that top along the bottom edge. It prints the worst drop of each
net in mV and in percent of the run's supply, with its place. The supply is taken from the run's worst
drop in mV and percent, or from ``--supply-volts``. A drop is the supply less the node's voltage on a
power net, and the node's voltage on a ground net (a net named VSS or GND).

Run it with ``make check-ir-maps`` after a sign-off run at each level, which by default is the one in
``IR_PARTITION_RUN`` and ``IR_TOP_RUN``. The maps go to build/checks/ir_maps/LEVEL_NET.png. For a
before-and-after pair, give both runs the same colour scale with ``--scale-mv``. The script reads the
columns by their names in the table's header (X location, Y location and Voltage). It fails when the
run's ir/ folder or its tables are missing, a line or a column cannot be read, the supply is unknown,
or a node lies above the supply. It does not judge the drop, which the sign-off command does.

Buses at the inside corner
--------------------------

The top's buses meet at the inside corner of the L (design review DR-3). ``make check-bus-routes``
reads the top's global route (its DEF, guides and congestion report) and fails on any gcell over
capacity that touches the corner regions, and on any run of a partition bus on M2 longer than 10 um
that lies wholly in a channel. A bus is followed from the partition pin through its repair buffers, and
the clock, reset, scan enable and test mode nets are left out, since they are trees. A channel is 12 um
across, so a longer run lies along the channel, where the buses belong on M4 and M6. With
``BUS_ROUTES_GUIDE=`` empty and ``BUS_ROUTES_DEF`` a routed DEF, it reads the wires instead and judges the
M2 runs only. A missing congestion report is a miss, and the global route stage writes one that says
so when no gcell is over capacity. Runs of buses inside the corner tile's rows are printed, not judged.

Hand-off views
--------------

``make check-notch`` reads the top's hand-off LEF and GDS back in a fresh KLayout session. It fails if
the LEF has no OVERLAP polygon equal to the L, if the GDS outline is not the L, or if any shape of any
layer, fill included, lies in the notch. ``make check-views`` reads each level's timing view, netlist,
SPEF and constraints of one corner and mode a session and times them once, and the top's abstract and
timing view wrapped in a chip. Its two bad inputs are a timing view cut short and a folder without
views.

IR sources
----------

``bump_sources.py`` lays the bump array over the top's M9 straps and prints the sign-off sources under
each pad that lies whole inside the L and clear of the notch. ``bump_sweep.py`` lays the array from every
origin on a 1 um grid over one period and ranks the origins. ``ir_sources.py`` finds the V6 crossings of
the top's M7 straps with each partition copy's M6 pins and prints the partition's sources from the copy
whose pins lie farthest from a crossing, each rail apart. Each fails on a DEF that it cannot read, a
layer or net without straps, or an array that keeps fewer than two bumps of a rail.

Hold repair census
------------------

``make hold-census-partition hold-census-top`` times each level at FF, one session a mode, on a sign-off
run's own database and extraction (``HOLD_CENSUS_RUN``, by default build/signoff) with the kit's libraries
and, at the top, the partition's fast view. It finds every scan link, from a scan flop's QN to the next
SI through buffers and repair cells, and gives its leaf buffers, clock arrivals, clock to QN, SI
requirement, present slack and slack without the repair cells, estimated by formula and in a scratch copy
without them. It follows every hold repair cell to the pins where its tree ends and sorts the cells by
class (scan links, input and output ports, partition pins, SRAM inputs, flop to flop, shared), and it
fails unless they add up to ``HOLD_CENSUS_CELLS_lfe_top`` and ``HOLD_CENSUS_CELLS_lfe_partition``. It
judges no slack: the figures go to build/checks/hold_census/, and runs r44 and r46 hold them.
``make hold-census-cases`` gives it a SPEF that does not exist, which it must refuse.

Testbench cases for the key path
--------------------------------

The sign-off command runs the testbench, and its mutants check counts a mutant as caught when a run
fails. Two cases exist because mutants of the top's "all" draw survived every run up to release 1.0
(numbers 9 and 26). Both survived only from the start of ones that the check uses, and were caught
from a start of zeros, so the cases below do not depend on the start.

The control run ends its key selection cases on a parity directory. Every entry whose index has an even
number of ones is mapped to a group whose row holds a prefix of length 0, and every other entry is
unmapped. Over 32 settings of ``DIR_SELECT`` and ``ROW_SELECT``, each index bit and row bit takes every
key bit position, and each lane sends indexes of both parities and their complements. An index bit that
is inverted or stuck on any lane turns a hit into a miss or a miss into a hit. Before, the control run
put each index bit at key bit 28 in one turn only, with four lane 0 keys whose flipped entries mostly
missed too (mutant 9).

The ordering run sends a key and then its complement through every bank, each in a burst of its own
from empty queues, against rows that hold the key at length 32 and a catch-all entry. Each burst leaves
keys waiting in all 16 places of the partition's dispatch queue and all 24 places of the bank queue, so a
key bit lost in any place returns the catch-all record. Three keys of an unmapped entry ahead of each
burst shift the reorder slots against the queue places, so every place also carries both values of each
reorder slot bit. Before, the complement followed the key in one burst and reached only two of the four
columns of the dispatch queue, and which two depended on earlier traffic (mutant 26, key bit 0 in
column 2, row 3 of partition 2's queue).

Each case was seen to fail once on the RTL with its mutation applied by hand (the control run at
``[54103] ERROR key cea3dd1a tag 24 ... lane 0 is hit 0``, the ordering run at ``[21571] ERROR key
aaba3cc3 tag b8 ... expected hit 1 data b26dbfefb79bf9c7``), and the earlier testbench passed on the same
mutated RTL from the check's start. The mutants check's own result is in run r43.

Every clock of the testbench is declared with a start value of 0, so no process sees an edge at time 0
and a run's traffic does not depend on the simulator's start state. While ``core_clk`` was declared
without one, a start of ones made a falling edge at time 0 and the key driver ran once before the first
clock edge. Verilator evaluates the four calls of ``rnd()`` in the key driver's idle branch even when
``lane_noise`` is clear, so that extra cycle took four numbers from the stimulus generator and every
later row, record, key, wait and request gap of the run was drawn from a shifted sequence. The ordering
run sent 12,996 keys from a start of zeros and 12,911 from ones. The testbench's other variables are
two-state, which start at 0 in every simulator, or are written before they are read.

``make bench-starts`` holds the testbench to this. It runs each of the 11 runs of the sign-off's list,
with the core period last, from a start of zeros, of ones and from two random starts with fixed seeds (11
and 12), in Verilator and in the second simulator's two-state mode over the testbench and the design.
Each run must pass, and its whole output must be the same from every start of its simulator. Only
Verilator's two closing lines, which give wall and CPU time, are left out of the comparison. The two
simulators are not compared with each other, because only Verilator draws on idle cycles (the ordering
run sends 13,001 keys in the second simulator). Icarus Verilog has no option for a start state, since
every four-state variable starts at X, and it does not compile the testbench's model, so it is not used.
On the earlier declaration the target failed in 10 of the 11 Verilator runs, where the start of ones
differed from the others at the first cycle count printed after both domains left reset (``[9080] setup
done`` from zeros and ``[9106] setup done`` from ones in the ordering run). The random run from ones, and
every run from the two random starts, printed the same lines as from zeros. On the present testbench all
88 runs passed (run r56) with the same lines from each start, in 457 s at 4 threads from an empty build
folder, of which the Verilator build takes about 140 s. The target runs in ``make signoff`` and not in
CI. Four starts are a sample, not a proof. With these declarations the mutants check caught 30 of 30
mutants of the "all" draw and 20 of 20 of the control draw at both levels (run r56).

Testbench cases for the high-water marks
----------------------------------------

The bench run ``test=high_water`` of release 1.2 holds the cases of the design review's HW rows. It was
run on the released RTL, which it fails in every case, and on eleven hand mutants of the patched RTL's new
logic, nine of which it fails. What it leaves open:

* A write that restarts the mark from 0 survives, since at the ports it looks exactly like a correct
  write that acts one edge later. The specification places a request's edge only between ``ctl_req``
  rising and ``ctl_ack`` rising. A compare written as ``>=`` for ``>`` survives too, and is the same
  function.
* Inside a request's window a read can only be judged as one of the values that the window allows, and a
  write only against an upper bound, so a fault that loses a rise at the same edge as a write would not be
  seen there.
* The write's lower bound assumes that a bank returns at most one credit an edge, which the testbench
  takes from "each bank reads one row a cycle". The specification does not say when a credit returns.
* Exact peaks are checked only for single beats. A longer burst is checked against bounds from the polled
  occupancy, since credit returns and waits in the credit stage are not seen at the ports.
* A write in flight at a management reset had, in every run, already restarted its mark. The branch in
  which it had not is accepted but never reached.
* A read raised in the first cycle after the core reset may fail while the management side still sees the
  core in reset. The case retries it, as the release's ``reset`` run does.
* ``hw_all_banks`` drives the virus run's traffic pattern on six banks, not the virus run itself, to keep
  the run under five seconds. The other ten banks are checked to read 0.

Testbench case for the next-hop access
--------------------------------------

The case ``nexthop_stall`` of the bench run ``test=nexthop`` (release 1.2.1) holds design review row
NH-1. It writes records 0 to 15, maps one group in each of four banks, one a partition, and times a half
0 write, a half 1 write and a read of each half of record 5 with nothing to retire. With ``res_ready`` low
it then offers four keys a cycle until ``key_ready`` stays low for 20 cycles, and repeats the four
accesses with new halves, each bounded by its idle time plus the retirement wait of 33 core cycles,
rounded up to management cycles, and one cycle of crossing phase. After ``res_ready`` rises it checks that
no result is lost, every key sent after the half 1 write's acknowledge returns the new record, no later
result returns the old one once the new one has shown, and no beat mixes the two. It fails on release
1.2's RTL, where the half 1 write and both reads wait for ``res_ready``, and passes with the patch in both
simulators. Run as a bench run of its own, it caught a hand mutant of the patched RTL in which the output
register loads in the access cycle, and a copy of the case that took the acknowledge 400 cycles early
failed its check of the new record. What it leaves open:

* The bound is relative to the measured idle time, so a change that slowed every access alike would pass.
* Retirement is not seen at the ports, so only keys sent after the acknowledge must return the new
  record. Results that leave after the acknowledge with the old record are counted and allowed.
* The case checks the held beat after each access, and the bench's own check does so in every cycle.
* The clocks' phases are fixed, so every seed meets the same phase, and only record 5 and one access of
  each kind are tested.

