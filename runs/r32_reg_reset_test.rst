r32: register requests after a reset
=====================================

Functional ECO 1 keeps the register engine armed through a register port
reset. This run adds the testbench test that the frozen RTL fails and the
ECO copy passes, and runs the ECO copy's sign-off on its sources. The
locked RTL and bench are untouched. The test goes into the copy as a bench
patch, and the copy is built with ``make eco1-sources``.

The test
--------

``+test=reg_reset`` raises a register request in each ``reg_clk`` cycle
k = 0 to 6 after a reset is released. The request is raised at a falling
edge of ``reg_clk``. After a port reset k = 0 is the edge at which
``reg_rst_n`` rises, and after a core reset it is the first falling edge
after ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - case
     - reset
     - state when the reset is asserted
     - requests
   * - port reset, core idle
     - ``reg_rst_n`` for 4 to 6 cycles
     - no traffic
     - k = 0 to 6, a write held from before the reset, a read raised during it
   * - core reset alone
     - ``rst_n`` for 16 to 20 cycles
     - no traffic, so the request meets the init walk
     - k = 0 to 6
   * - port reset in an access after init
     - ``rst_n``, then ``reg_rst_n`` for 4 cycles
     - a partition access held through the core reset, which starts as init ends
     - held through the port reset, which reaches the engine 0 to 7 cycles after the start
   * - port reset in mid-traffic
     - ``reg_rst_n`` for 4 to 6 cycles
     - doorbells, decisions and completions flowing on 12 queues
     - as the idle case
   * - both resets
     - ``rst_n`` for 16 cycles and ``reg_rst_n`` for 4, asserted together
     - random traffic, and a random access raised 0 to 11 cycles before
     - k = 0 to 6, counted from the ``reg_rst_n`` release

Each request writes a weight or reads a register that was written earlier
in the case (or ``ID`` or ``VWEIGHT``), and is followed by one more access.
A read after a write reads it back, and a write after a read is read back
by a third access. Under traffic only the weights of queues outside the
active set are written, and the scoreboard takes the new weight. Every
acknowledge is judged against the bounds of the Menkent-TXS interface
(Register port, Resets). The time runs from the later of the ``reg_rst_n``
release and the request, or from the ``rst_n`` release where the 42-cycle
bound ends later, to the rising edge of ``reg_ack``. A request with no
acknowledge after 60 cycles is reported. The port is then reset with no
request, which clears the lock-up, and the case goes on.

The third case exists because no run of the bench reached the engine's
drain state before. A port reset reaches the engine only at ``reg_clk``
edges, about nine ``clk`` cycles after the request that the port took at
the edge before, and a partition access is over by then. The case moves
the core release in ``clk`` steps against ``reg_clk``, so that the engine
starts the access at a chosen cycle before the abort arrives. A probe in
the simulator saw all five of its aborts take the drain state, one from
DECODE and four from REMOTE.

Cause
-----

The failures confirm the cause that was read from the RTL. The port raises
``alive`` at the third ``reg_clk`` edge after the ``reg_rst_n`` release, and
a request that is high at that edge sets ``pending`` at the same edge. This
is the case for k = 0 to 2 and for every request held through the reset.
The two flags then cross on their own synchronizers. With plain two-flop
synchronizers they reach the engine in the same ``clk`` cycle, so the
frozen engine sees ``pending`` high in its first idle cycle without
``abort``, never arms, and holds the request from then on. At k = 3 the
request comes one ``reg_clk`` cycle later and passes. In the both-resets
case the core is out of its own reset when the port's abort ends, since
the port reset is the longer one, so the engine is disarmed there too.

You can see both orders with ``tests/reg_reset/run.sh``. It runs the test in
the four-state simulator with a synchronizer model that takes a changed
input one ``clk`` cycle late on half of the changes, with a seed of its
own for each run. A probe at the engine counts each pair of rises of
``pending`` and ``alive`` no more than two cycles apart and prints
``abort``, ``pending`` and ``armed`` cycle by cycle. In the frozen RTL every
pending-first and same-cycle arrival left the engine disarmed, and every
alive-first arrival armed it. These lines are from seed 1 (state 0 is
IDLE):

.. code-block:: text

   TRACE together cycle 626: abort=1 pending=0 armed=0 state=0 rst=0
   TRACE together cycle 627: abort=0 pending=1 armed=0 state=0 rst=0
   TRACE together cycle 628: abort=0 pending=1 armed=0 state=0 rst=0
   TRACE pending first cycle 2769: abort=1 pending=1 armed=0 state=0 rst=0
   TRACE pending first cycle 2770: abort=0 pending=1 armed=0 state=0 rst=0
   TRACE pending first cycle 2771: abort=0 pending=1 armed=0 state=0 rst=0
   TRACE alive first cycle 385: abort=0 pending=0 armed=0 state=0 rst=0
   TRACE alive first cycle 386: abort=0 pending=1 armed=1 state=0 rst=0
   TRACE alive first cycle 387: abort=0 pending=1 armed=1 state=1 rst=0

Frozen RTL
----------

With the frozen RTL and the new bench, the test fails 18 times in the
simulator. Each miss is a request taken at the edge on which ``alive``
rises:

.. code-block:: text

   BENCH FAIL [reg_reset] cycle 896: port reset, core idle, k=0: no reg_ack for write of f003 within 60 reg_clk cycles
   BENCH FAIL [reg_reset] cycle 1699: port reset, core idle, k=1: no reg_ack for read of f003 within 60 reg_clk cycles
   BENCH FAIL [reg_reset] cycle 2423: port reset, core idle, k=2: no reg_ack for write of f00b within 60 reg_clk cycles
   BENCH FAIL [reg_reset] cycle 4324: port reset, core idle, write held from before the reset: no reg_ack for write of f009 within 60 reg_clk cycles
   BENCH FAIL [reg_reset] cycle 5110: port reset, core idle, read raised during the reset: no reg_ack for read of f003 within 60 reg_clk cycles
   BENCH FAIL [reg_reset] cycle 9780: port reset in an access that starts after init, release moved 6 clk cycles: no reg_ack for read of 3b1b within 60 reg_clk cycles
   BENCH FAIL [reg_reset] cycle 10762: port reset in an access that starts after init, release moved 8 clk cycles: no reg_ack for write of 2dc6 within 60 reg_clk cycles
   BENCH FAIL [reg_reset] cycle 11833: port reset in an access that starts after init, release moved 10 clk cycles: no reg_ack for read of 0b2b within 60 reg_clk cycles
   BENCH FAIL [reg_reset] cycle 12815: port reset in an access that starts after init, release moved 12 clk cycles: no reg_ack for write of 35a4 within 60 reg_clk cycles
   BENCH FAIL [reg_reset] cycle 13887: port reset in an access that starts after init, release moved 13 clk cycles: no reg_ack for read of 0e08 within 60 reg_clk cycles
   BENCH FAIL [reg_reset] cycle 14673: port reset in mid-traffic, k=0: no reg_ack for write of 14cc within 60 reg_clk cycles
   BENCH FAIL [reg_reset] cycle 15485: port reset in mid-traffic, k=1: no reg_ack for read of 14cc within 60 reg_clk cycles
   BENCH FAIL [reg_reset] cycle 16217: port reset in mid-traffic, k=2: no reg_ack for write of 1fe5 within 60 reg_clk cycles
   BENCH FAIL [reg_reset] cycle 18235: port reset in mid-traffic, write held from before the reset: no reg_ack for write of 3556 within 60 reg_clk cycles
   BENCH FAIL [reg_reset] cycle 19039: port reset in mid-traffic, read raised during the reset: no reg_ack for read of f000 within 60 reg_clk cycles
   BENCH FAIL [reg_reset] cycle 19914: both resets from a running state, k=0: no reg_ack for write of 1011 within 60 reg_clk cycles
   BENCH FAIL [reg_reset] cycle 20860: both resets from a running state, k=1: no reg_ack for read of f003 within 60 reg_clk cycles
   BENCH FAIL [reg_reset] cycle 21726: both resets from a running state, k=2: no reg_ack for write of 0fa2 within 60 reg_clk cycles
   BENCH FAIL reg_reset: 18 failures

The core reset alone passes on the frozen RTL, because it does not abort
the engine. Under the jittered synchronizers the frozen RTL failed at all
six seeds, with 81 lock-ups for 81 pending-first and same-cycle arrivals,
so ``run.sh --frozen`` exits 1. Which k fail there varies with the seed,
since an alive-first arrival at k = 0 to 2 passes.

Results
-------

Worst acknowledge times of the ECO copy in ``reg_clk`` cycles. The plain
column is the sign-off bench in Verilator, and the jittered column is the
worst of six seeds of the script. The access after each request took at
most 4.5 cycles plain and 5.5 jittered, against its bound of 12.

.. list-table::
   :header-rows: 1

   * - case
     - bound
     - frozen RTL
     - ECO, plain
     - ECO, jittered
   * - port reset, core idle
     - 15
     - 5 of 9 not acknowledged
     - 6.5
     - 7.5
   * - core reset alone
     - 42
     - 33.3, all acknowledged
     - 32.9
     - 34.2
   * - port reset in an access after init
     - 15
     - 5 of 5 not acknowledged
     - 6.5
     - 7.5
   * - port reset in mid-traffic
     - 15
     - 5 of 9 not acknowledged
     - 6.5
     - 7.5
   * - both resets
     - 42
     - 3 of 7 not acknowledged
     - 32.7
     - 33.8

Every read of the ECO copy returned the value written or the reset value.
The arrivals at the engine over the six seeds:

.. list-table::
   :header-rows: 1

   * - arrival at the engine
     - ECO copy
     - frozen RTL
   * - ``pending`` first
     - 33, all armed
     - 31, all locked up
   * - ``alive`` first
     - 25, all armed
     - 27, all armed
   * - same cycle
     - 50, all armed
     - 50, all locked up

.. code-block:: text

   reg_reset: flag orders at the engine over 6 seeds: pending first 33, alive first 25, together 50
   reg_reset: passed

Sign-off
--------

``signoff run signoff/txs_top_eco1.toml --only lock,design,bench`` ended
in SIGNOFF PARTIAL with lock, design and bench passing (15 of 15 bench
items). The CPU times that Verilator gave for each run, on a loaded
machine:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - CPU s
   * - ``random +seed=1``
     - 11,641
     - 1.95
   * - ``random +seed=2``
     - 15,097
     - 1.84
   * - ``workload``
     - 56,052
     - 7.30
   * - ``fairness``
     - 14,235
     - 2.27
   * - ``resets``
     - 21,775
     - 2.62
   * - ``review``
     - 15,034
     - 1.90
   * - ``corner_cases``
     - 37,349
     - 6.03
   * - ``registers``
     - 14,570
     - 1.80
   * - ``quiescent``
     - 18,909
     - 2.53
   * - ``partitions``
     - 20,141
     - 2.74
   * - ``reg_reset``
     - 18,650
     - 2.48
   * - sum
     - 243,453
     - 33.46

The new run adds 8.3% to the cycles of the ten others (224,803). An
earlier form of the test without the drain case took 16,061 cycles and
1.85 s in a bench run with a sum of 30.29 s, which shows how far the sums
move with the load.

``signoff run signoff/txs_top_eco1.toml --only coverage,mutants,faults``
then passed all three checks:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 237 s
   PASS  mutants      2 of 2 items passed, 804 s
           note: survivor 0 (all): .../rtl/part_nodes.sv:128: u_part0.u_nodes.lift_pointer[5] inverted (Yosys's $dff, pin Q, bit 5 of 6)
           note: survivor 100 (control): .../rtl/part_pipe.sv:951: ... in the logic of u_part3.u_pipe.tag_issue
   PASS  faults       1 of 1 items passed, 350 s

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
   * - mutants, all
     - 29 of 30 caught
     - 26 of 30
   * - mutants, control
     - 19 of 20 caught (one hung, one replaced as proved equivalent)
     - 14 of 20
   * - fault ``eco1_frozen_rtl``
     - caught by ``bench:run/test=reg_reset``, with the same 18 misses as in
       the simulator
     - must fail that run

The two survivors are those of r16 and later runs, which the README argues:
mutant 0 changes only the order in which idle nodes are lifted, and mutant
100 adds a tag read whose data no stage takes. Neither is in the register
path. The check names ``reg_reset`` as the run that caught mutant 24, which
keeps the epoch from being cleared while both resets are asserted.

Open items
----------

* The engine's DRAIN case item, which runs only once the abort is over, is
  still not reached. An abort lasts at least 36 ``clk`` cycles (4
  ``reg_clk`` cycles), and a partition access ends within 9, so the drain
  always ends inside the abort branch. Coverage lists the item and passes
  at the bar.
* The sign-off bench sees only same-cycle arrivals of the two flags. The
  other orders are tried by ``tests/reg_reset/run.sh`` alone, which is not
  yet a step of CI. It needs ``make eco1-sources`` first and takes about
  20 s for six seeds.
* Gate simulation, timing, crossings and the layout checks of the ECO copy
  were not run here.
* The CPU sums of the bench move by 10% or more with the machine's load, so
  the 33.46 s above is not a reliable margin against the check's 40 s.
