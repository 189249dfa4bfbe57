r33: review of ECO 1, the register engine armed through an abort
=================================================================

The register port runs on ``reg_clk`` and hands each request to the
register engine on ``clk`` through three two-flop synchronizers:
``alive`` (the port is out of reset, seen by the core as ``!abort``),
``pending`` (a request is held for the core) and ``done`` back to the port.
ECO 1 deletes one line of the engine, so that an abort no longer clears
``armed``. This run checks the cause of the lock-up found in r27 on the
frozen RTL of commit a17182d and works the reset cases through the patched
copy that ``make eco1-sources`` writes. Both were simulated with the probe
``tests/cases/eco1_probe_tb.sv``, which drives ``txs_top`` whole.

Cause
-----

The cause given with the ECO holds, with three corrections:

* The lock-up is not a rare race. ``alive`` and ``pending`` rise on the
  same ``reg_clk`` edge and pass through equal synchronizers, so the core
  sees both in the same cycle, and it escapes only when the abort's
  synchronizer resolves a cycle earlier than the request's.
* Neither the core reset nor the init walk is needed. A port reset alone
  locks the port in the same way. What matters is that the request reaches
  the port by the edge that ends its reset, which is the case for a request
  raised 0 to 2 ``reg_clk`` cycles after the release of ``reg_rst_n`` and
  for one held high through it. The r27 probe raised its request 2 cycles
  after the release (k = 2 below).
  The bench raises its own at k = 3, one cycle past the window, so it never
  met the lock-up.
* A core reset alone never locks the port, because the core reset arms the
  engine and the port stays alive.

The engine's view of the r27 case, both resets released and the request
raised at k = 2 (``+trace``, changes only):

.. code-block:: text

   frozen:
     543.217 ns released
     547.120 ns rst=0 init_done=0 pending=0 abort=1 armed=1 state=IDLE done=0
     548.240 ns rst=0 init_done=0 pending=0 abort=1 armed=0 state=IDLE done=0
     570.640 ns rst=0 init_done=0 pending=1 abort=0 armed=0 state=IDLE done=0
     836.080 ns rst=0 init_done=1 pending=1 abort=0 armed=0 state=IDLE done=0
   probe: FAIL both k=2 local skew=0: no reg_ack within 100 reg_clk cycles, pending=1 armed=0 state=IDLE
   ECO 1:
     547.120 ns rst=0 init_done=0 pending=0 abort=1 armed=1 state=IDLE done=0
     570.640 ns rst=0 init_done=0 pending=1 abort=0 armed=1 state=IDLE done=0
     836.080 ns rst=0 init_done=1 pending=1 abort=0 armed=1 state=IDLE done=0
     837.200 ns rst=0 init_done=1 pending=1 abort=0 armed=1 state=DECODE done=0
   probe: pass both k=2 local skew=0: reg_ack 32.5 reg_clk after the release (bound 42), rdata=00000080 expected 00000080, 1 access(es)

By reasoning, a locked port answers again after the next core reset, which
arms the engine and serves the stuck request after init, or after a port
reset whose release no request reaches in time.

Cases
-----

The probe holds each reset for its minimum length (16 ``clk`` cycles,
40 ns) and releases it at the next falling edge of ``reg_clk``, at a
varying phase of ``clk``. Requests are raised at the k-th falling edge after
the release (k = 0 is the release edge), and the fields are set one cycle
earlier. Reads go to ``VWEIGHT`` (local) or a queue weight of partition 1
(remote), with the value that each reset leaves. A late synchronizer is
modelled by forcing one flag at the core a ``clk`` cycle late. Skew 1 delays
``pending`` (``alive`` arrives first, and ``pending`` falls after the abort
rises), skew 2 delays ``alive`` (``pending`` arrives first, and the abort
rises after ``pending`` falls). Every case counts the engine's starts.

.. list-table::
   :header-rows: 1

   * - case
     - cases
     - frozen RTL
     - ECO 1
   * - ``reg_rst_n``, request at k = 0 to 2 or held, skew 0 or 2
     - 16
     - 16 locked
     - acknowledged, one access
   * - ``reg_rst_n``, request at k = 0 to 2 or held, skew 1
     - 8
     - acknowledged
     - acknowledged, one access
   * - ``reg_rst_n``, request at k = 3 to 6, each skew
     - 24
     - acknowledged
     - acknowledged, one access
   * - both resets, as the two rows above
     - 48
     - 16 locked at k = 0 to 2 or held with skew 0 or 2
     - acknowledged, one access
   * - ``rst_n`` alone, k = 0 to 6 or held, each skew
     - 48
     - acknowledged
     - acknowledged, one access
   * - ``reg_rst_n`` across a write, 60 offsets, then a read at k = 0 to 6
     - 360
     - 108 locked (read at k = 0 to 2 with skew 0 or 2)
     - read answered with its own data, one access
   * - ``reg_rst_n`` as init ends with a write waiting, 40 offsets, then a read
     - 240
     - 72 locked (the same reads)
     - read answered with its own data, one access
   * - ``rst_n`` across a held read, 40 offsets
     - 80
     - acknowledged
     - acknowledged, 12 accesses repeated after init
   * - all
     - 824
     - 212 locked
     - 824 passed

.. code-block:: text

   frozen: probe: 824 cases, 212 locked
           612 passed, 212 failed
   ECO 1:  probe: 824 cases, 0 locked
           824 passed, 0 failed

With ECO 1 every request was acknowledged within the bounds of the
interface (Resets), with the data of its own register:

.. list-table::
   :header-rows: 1

   * - reset before the request
     - ``reg_ack`` rose after
     - bound
   * - ``reg_rst_n``
     - 4.5 to 7.5 ``reg_clk`` cycles from the later of release and request
     - 15
   * - ``rst_n`` or both
     - 32.5 (local) and 33.5 (remote) cycles from the release of ``rst_n``
     - 42
   * - ``reg_rst_n`` across an access, the next read
     - 7.5 cycles from the release for k = 0 to 2, 5.5 from the request after
     - 15

Aborts in each state. The state in the first cycle of the abort was IDLE in
421 cases, DECODE of a local access in 6 and of a remote access in 4, REMOTE
in 45, REMOTE with the partition's acknowledge in that cycle in 9, and DONE
in 115. An abort can meet DECODE only while the request waits for the end of
init, because otherwise the abort starts a whole ``reg_clk`` edge after the
request and DECODE lasts one ``clk`` cycle. A write in DECODE, REMOTE or
DONE took effect, and in IDLE it took effect in 274 cases and was dropped in
147, as the interface allows. No value was corrupted, and no late partition
acknowledge answered the next read. DRAIN is entered only under the abort
that causes it. The longest drain took 8 cycles and the shortest abort 53,
so the engine never left DRAIN with the port alive.

Flag order. At the release the fixed engine starts in the first cycle with
both ``pending`` and no abort, whichever came first. At the assertion a late
``pending`` is held off by the abort, and a late abort finds ``pending``
already low, so the engine never starts a request in either order. The
port's ``pending`` falls on the edge where ``alive`` falls and rises again
only with a new request that loads the hold registers on the same edge, so
the engine cannot serve a stale request.

Core reset across a read. 64 reads were acknowledged before the release
with the value before the reset, 4 after init with one access, and 12 after
init with the access repeated. ``rst_n`` cut ``done`` to less than a
``reg_clk`` cycle 7 times. The port may take such a pulse or miss it, and
when it misses it the request stays pending and the core serves it again
after init. No access was lost.

What the fix leaves behind
--------------------------

* ``armed`` is now set by the core reset and never cleared. The idle
  branch that sets it when ``pending`` is low and the ``armed`` term of
  ``start`` do nothing after the first core reset. The synthesis script
  keeps every register by name, so the ECO's netlist still holds the flop.
  Removing ``armed`` would have been the cleaner RTL change with the same
  behaviour after the first core reset (by reasoning, not simulated). The
  one-line deletion is the smaller change to the netlist, which suits a
  functional ECO.
* The fix of R9 in the design review still says that the engine waits to
  see the request low after an abort. Finding E1 now states that this
  arming is replaced, but the R9 row was not changed.
* A repeated access after a core reset is harmless for a read or a weight
  write. A repeated write to ``DROPS`` would clear the completions dropped
  during init (by reasoning, not probed).
* The port's ``start`` is not gated by its reset, so while ``reg_req`` is
  high in a port reset the hold registers load on every edge. This is safe
  because the core samples them only at its own start, which the abort holds
  off. It rests on the ``reg_clk`` period being longer than the three
  ``clk`` cycles in which the core can still start the old request, which
  holds at the rated clocks.
* ``reg_ack`` falls only once ``done`` is low at the port. After a port
  reset ``done`` is low at the port within three edges, before the earliest
  release, and no case left ``reg_ack`` stuck.

What was run and what was not
-----------------------------

The probe ran in the simulator on both RTL copies, with ``tests/cases/eco1_probe.sh
frozen`` and ``tests/cases/eco1_probe.sh eco1`` (``+trace`` adds the
engine's view of the r27 case). Each run takes about 6 s.

Not run or not checked:

* Verilator, the testbench's runs, the sign-off command, synthesis and the
  equivalence check of the ECO.
* Metastability itself. The probe moves a flag by one whole ``clk`` cycle,
  which is the most that two synchronizers launched on the same edge can
  differ by.
* Releases of ``rst_n`` and ``reg_rst_n`` at different times, resets longer
  than the minimum by more than one ``reg_clk`` cycle, and clocks other than
  the rated ones.
* The directed test ``+test=reg_reset`` and ``tests/reg_reset/run.sh`` are
  being written. The ECO's design description does not list
  ``+test=reg_reset`` among its runs yet, and the testbench patch of
  ``make eco1-sources`` does not exist, so the faults check of
  ``eco1_frozen_rtl`` cannot pass until both land.
* The interface refers to the release notes for the lock-up, and the
  release notes do not describe it yet.
