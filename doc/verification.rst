Verification
============

The top-level testbench ``iris_rdu_tb`` drives ``iris_rdu`` (instance ``dut``)
only at its ports. It was written from *Specification*, *Interface* and
*Design review*, not from the RTL. Four AXI4 read clients send requests, four
memory-controller models answer the partitions' commands, and a register host
works the register port. A reference model per client predicts every R beat
and checks it as it leaves the block, so a run passes only when each client
gets exactly the beats that its requests call for, in request order.

The memory holds no state. The data of a line is a hash of its address
(``araddr[31:6]``), the beat number and the run's seed, so both the controller
models and the reference model can compute it, and a beat delivered to the
wrong request carries the wrong data.

Testbench parts
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module (file in ``tb/``)
     - Role
   * - ``rdu_tb_pkg``
     - Request type, error count, random numbers, the line-data hash.
   * - ``rdu_reference_model``
     - One per client. At each AR handshake it appends the expected beats to
       the client's queue: for a good read two beats with ``rid`` = ``arid``,
       the line data, OKAY, and ``rlast`` on beat 1; for any other request
       ``arlen`` + 1 beats of SLVERR with zero data and ``rlast`` on the last.
       At each R handshake it compares ``rid``, ``rdata``, ``rresp`` and
       ``rlast`` with the head of the queue. It also checks that an R beat
       once offered stays unchanged until taken, and counts the requests
       outstanding at the port.
   * - ``rdu_mc_model``
     - One per pseudo-channel, following the controller link rules of
       *Interface* (see below).
   * - ``rdu_mc_link_checker``
     - One per pseudo-channel. Assertions on the link at the top's ``mcN_*``
       ports (see below).
   * - ``rdu_axi_client``
     - Presents queued requests back to back, holds ``arvalid`` until the
       handshake, and stalls ``rready`` at random with stalls of random
       length.
   * - ``rdu_reg_host``
     - Four-phase register accesses on ``reg_clk``, with a time-out of 200
       ``reg_clk`` cycles, and checks of the handshake at the port.
   * - ``iris_rdu_tb``
     - Clocks, resets, traffic generators, port monitors, watchdogs and the
       runs.
   * - ``iris_rdu_rate_tb``
     - A second testbench of the same top with the rate checks (see Rates).
       It has its own start-up and port connections and reuses the modules
       above, with the reference models and link checkers on.

Controller model
~~~~~~~~~~~~~~~~

The model keeps a command queue of configurable depth (1 to 16) and a DRAM
stage in which every read waits a latency plus a random jitter. Reads leave
the queue into DRAM at most one every ``issue_interval`` cycles, and each one
that leaves returns a command credit. Reads return in order of readiness, so
bursts of one partition can land out of order. The model follows the link
rules exactly:

* ``mc_ctrl_up`` is low in the model's own reset and whenever ``mc_link_up``
  is low. When ``mc_link_up`` falls, the model drops its queue and its data
  credits, and the reads already in DRAM run to the end of their latency and
  are dropped there. ``mc_ctrl_up`` rises only when ``mc_link_up`` is high and
  no old read is left.
* The queue depth is announced by ``mc_cmd_credit`` pulses, starting in the
  cycle in which ``mc_ctrl_up`` rises or up to seven cycles later
  (``announce_gap``).
* A ``mc_rd_credit`` pulse may carry beat 0 one to three cycles later
  (``credit_delay``). The model sends beat 0 at exactly that delay when data
  is waiting and the return bus is free, and beat 1 in the next cycle.
* The model can hold its queue (``pause``), which lets a run build a backlog
  inside the partition.
* For the ``linkbeat`` part of the ``linkerr`` run only, the model lowers
  ``mc_ctrl_up`` at a chosen place around the beats of its next burst: in the
  cycle of beat 0 with beat 1 still sent in the next cycle, in the cycle of
  beat 0 with beat 1 never sent (as a controller reset between the two beats
  would do), one cycle before beat 0 with both beats sent after the fall, or
  in the cycle of beat 1. It then drops its queue and data credits as when
  ``mc_link_up`` falls, and holds ``mc_ctrl_up`` low until the next
  ``rst_n``.

Checks at the ports
~~~~~~~~~~~~~~~~~~~

The link checker counts credits only while ``mc_link_up`` and ``mc_ctrl_up``
are both high and reports:

* a command without a command credit, or with a tag column that differs from
  ``mc_cmd_column``;
* a tag slot index outside the three row slots of ``mc_cmd_bank`` (slot index
  divided by ``ROW_SLOTS`` = 3 must give the bank);
* a command whose chain head, or whose slot index and column, equals that of a
  burst still in flight (sent, beat 1 not yet returned);
* more than 6 data credits outstanding in a partition, or a burst without a
  data credit;
* beat 1 not in the cycle after beat 0 of the same tag, or beat 0 without
  beat 1;
* a beat whose tag belongs to no command sent since the link last came up;
* a command or data credit while ``mc_link_up`` is low, or more than 3 cycles
  after a link error (a fall of ``mc_ctrl_up`` while ``mc_link_up`` is high).

The link checker takes every beat after the cycle of a fall as a controller
fault, so it is turned off in each cycle in which the model sends a beat after
its own drop of ``mc_ctrl_up`` (beat 1 after a fall with beat 0, both beats
after a fall before beat 0). The ``linkbeat`` test checks those beats itself.

No port may take a transfer while the logic behind it is in reset, and the
testbench holds this at the pins. In every ``clk`` cycle that begins with an
edge at which ``rst_n`` is low, ``axiN_arready`` and ``axiN_rvalid`` must be
low, from the first edge after the pin falls. In every ``reg_clk`` cycle that
begins with an edge at which ``reg_rst_n`` is low, ``reg_ack`` must be low.
There is no allowance for the reset synchronizers. ``mcN_link_up`` must be
low from the seventh ``clk`` edge of ``rst_n`` low on, which allows for the
synchronizer and the partition's own reset register. The register host also
checks that ``reg_ack`` rises only after a request and falls only after
``reg_req`` has fallen.

Runs that end with ``check_counters`` also require every partition whose
link is up to hold exactly 6 data credits once all bursts have been sent on,
because the whole landing buffer is then free. In the directed cases with one
isolated single-waiter burst per partition (the ``latency`` run and the reads
after each ``rst_n`` near a rise of ``mc_ctrl_up``), the ``mc_rd_credit``
pulse of the burst must come 7 or 8 cycles after its beat 0 on ``mc_rd_*``,
as in the landing ring round trip of *Partition microarchitecture*.

Every run has a watchdog on the cycle count and a hang check that fails when
no R beat has left for 6,000 cycles while beats are expected. The RTL's own
SRAM wrapper assertions (one access per cycle) are active in every run.

Runs
----

Each run is selected by ``+test=`` and ``+seed=``. The list below is the one
the sign-off configuration should carry. The two ``resets`` runs share the
offsets of their sweeps, odd seeds taking the odd offsets and even seeds the
even ones, so together they reset in every cycle of each transfer.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Plusargs
     - What it does and checks
     - Covers
   * - ``+test=workload +seed=1``
     - Power virus: every client at full rate, each on its own
       pseudo-channel, moved on every 64 requests, a new row for every
       request, random data, no ``rready`` stall. Controllers at 20 cycles of
       latency plus up to 8 of jitter and the full 3 cycles from credit to
       beat 0. Prints ``read_beats_per_cycle`` over cycles 500 to 2,500 of the
       traffic, and the window as ``workload_start_ns`` and
       ``workload_end_ns`` for the power run. Checks that no read attached.
     - throughput target, R3, S4, power activity
   * - ``+test=latency +seed=2``
     - Sixteen single misses, one at a time on an idle block, four to each
       pseudo-channel, two in each cycle parity. Each must take 8 or 9 cycles,
       and every pseudo-channel must show both. Prints the worst as
       ``miss_latency_cycles``. Then ``rst_n`` twice, with controller
       latencies of 21 and 20 cycles, and one read per partition after each,
       so that the first burst after reset lands in either slot phase. The
       data credit timing above is checked throughout.
     - latency target, landing and fan-out timing
   * - ``+test=random +seed=3``
     - Reads spread at random over the pseudo-channels with new rows, which
       prints ``random_beats_per_cycle``; then attach-heavy traffic over a
       few lines with ``rready`` stalls; then new rows again on records that
       the attach traffic has used.
     - R1, R3
   * - ``+test=attach +seed=4``
     - Forty storms of one line, or four lines of one row, from all four
       clients in one cycle. With all controllers held, four storms per
       partition, released together under ``rready`` stalls, must give
       exactly four commands and twelve attaches (``ATTACHES_p``,
       ``ISSUED_p``). With the controllers held again, two reads of one line
       into an idle partition, in one cycle or one cycle apart, must give one
       command and one attach. Then a second read of a line follows the
       first at every offset from 0 to 55 cycles, which passes through the
       issue of the first burst and the landing of its beat 0. A second read
       accepted before the first command appears must attach, one accepted
       after beat 0 has landed must not, and the change between the two must
       happen once. Then the landing sweep below, and the attach boundary:
       on every partition, with controller latencies of 24 and 25 cycles,
       a second read follows the first by 20 to 31 cycles. The first read's
       fast-path command gives the slot phase, from which the testbench
       predicts the second read's decision cycle (A0 in the first phase 1
       cycle from 4 cycles after its handshake, decision 3 cycles later). It
       must attach exactly when that cycle comes before the landing cycle,
       the cycle after beat 0 on ``mc_rd_*``, and at least one trial must
       decide in the landing cycle itself. Last, record exhaustion
       on each partition in turn: with its controller held, every client
       fills its 32 reorder slots with reads of that partition, in four
       rounds (128 distinct lines over three rows of every bank, 32 lines
       read by every client, and twice a random mix of one to several reads
       per line). All 128 reads must reach the partition while the
       controller is held (``ARRIVALS_p``), which needs all 256 waiter
       records, and after the release ``ISSUED_p`` must rise by the number of
       distinct lines and ``ATTACHES_p`` by the rest.
     - attach cases of *Interface* (Where requests meet), S3, protocol
       cases 4, 8 and 9, free lists, burst lists of every row slot
   * - ``+test=slots +seed=5``
     - Traffic over ten rows of one bank per partition, controller latencies
       of 17, 29, 41 and 23 cycles and ``rready`` stalls of 1 to 7 cycles.
       Then 36 directed trials: four rows fill a bank's slots, and a hit on
       the first row and a read of a fifth row arrive together at offsets
       that sweep the landing of the first row's burst. Then the pinning
       sweep below.
     - R2, R4, protocol cases 5 and 7
   * - ``+test=credits +seed=6``
     - Controllers with a queue depth of 1, whose only command credit comes
       in the cycle in which ``mc_ctrl_up`` rises. One read per partition
       must be issued with it. Then landing buffers full behind
       ``rready`` stalls up to 30 cycles with controller jitter up to 30
       cycles and late credit announcements; then system resets with the
       controllers leaving reset 200 cycles after the block (STATUS link
       bits low meanwhile) and 60 cycles before it; then one controller held
       in reset after ``rst_n`` (its STATUS link bit low). Before that, the
       credit cases below.
     - R5, R6, S4, protocol cases 1, 6 and 10
   * - ``+test=backpressure +seed=7``
     - A quarter of the requests bad (``arlen`` other than 1, including 255,
       ``arsize`` other than 5, ``arburst`` other than INCR, unaligned
       address), ``rready`` stalls up to 15 cycles, then all clients stalled
       for 400 cycles. Every client must fill its 32 reorder slots, and
       ``arready`` must hold requests back.
     - bad requests, reorder buffer
   * - ``+test=registers +seed=8``
     - Reads all 64 word addresses after reset, writes random data to all of
       them and reads them again. Measures DRAIN_CAP at 0, 1, 2, 3 and 8 in
       the command order (below). Checks the counters after attach traffic,
       STATUS and the counters as 0 while ``rst_n`` is held, CONTROL kept
       across ``rst_n``, and CONTROL back to 8 in both domains after
       ``reg_rst_n`` with the counters untouched.
     - register map, DRAIN_CAP
   * - ``+test=resets +seed=9``
     - Initial resets at their minimum lengths (32 ``clk`` and 4
       ``reg_clk`` cycles), as are all other resets of the run except one
       ``rst_n`` of 41 cycles. ``rst_n`` alone three times
       in traffic, with 60 cycles of controller latency so that reads are in
       DRAM across the reset, and the R beats of the restarted partitions
       checked. ``reg_rst_n`` alone twice in traffic, with a register access
       in the first ``reg_clk`` cycle after it. Both resets together. The
       two ``rst_n`` cases below. Then
       ``rst_n`` at each odd ``clk`` offset of a STATUS read, of a CONTROL
       write and of the CONTROL re-send after a first ``rst_n``, and
       ``reg_rst_n`` at each odd ``reg_clk`` offset of a STATUS read and of a
       CONTROL write, each followed by checks of STATUS, CONTROL and the
       DRAIN_CAP in force.
     - resets, S1, R5, protocol cases 2 and 3
   * - ``+test=resets +seed=10 +verilator+rand+reset+2``
     - As above at the even offsets, from a random start of every flop and
       memory.
     - resets from a random state, R7
   * - ``+test=linkerr +seed=11``
     - Controller 2 reset alone while it holds reads, then controller 1
       reset alone while idle. STATUS must show both link errors and keep
       them, and the link checker must see no command or credit from those
       partitions. Every client that still waits for a read of partition 2
       must take no R beat afterwards, and every other client must finish.
       ID, CONTROL, STATUS and ``ARRIVALS_0`` and ``ARRIVALS_3`` must still
       read correctly. Then ``rst_n`` clears STATUS and traffic runs again.
       Last, after a new start, each controller in turn lowers ``mc_ctrl_up``
       around the beats of a burst with two waiters on two clients, in four
       rounds. With the fall in the cycle of beat 0 and beat 1 in the next
       cycle, both reads must get both beats of their line, because a burst
       whose beat 0 is taken is taken whole. With the fall in the cycle of
       beat 0 and no beat 1, no client may take any beat of the burst, and
       beat 0 at a client, alone or with a stale beat 1, fails the run. With
       the fall one cycle before beat 0 both beats must be ignored and the
       reads lost, and with the fall in the cycle of beat 1 both reads must be
       served. In each trial the beats must be seen at ``mcN_rd_*`` in exactly
       those cycles, STATUS must show the link error, and after ``rst_n`` the
       partition must work again. Earlier bursts of other lines (6, 9 and 11
       in partitions 1 to 3 in the first round, 7, 8, 10 and 12 in the second,
       and 6 to 9 in the fourth) make the burst take a landing ring entry that
       last held another line's beat 1. ``+test=linkbeat`` runs this part
       alone.
     - S2, link error at and between the beats of a burst
   * - ``+test=records +seed=12``
     - Controller queues of depth 1. Eight held rounds on partition 0, in
       which every client fills its 32 reorder slots. The first reads 128
       distinct lines, which leaves 127 bursts pending, so more than 170
       burst entries are in use. Each of the others reads N distinct lines
       (N = 96, 104, 112, 116, 120, 124 and 126) and then one more line
       128 - N times, so the attaches to that line write waiter records
       near the top of the list. Each round checks ``ARRIVALS_0`` while the
       controller is held and ``ATTACHES_0`` and ``ISSUED_0`` after the
       release.
     - free lists and written flags at their upper ends

Directed cases
~~~~~~~~~~~~~~

The numbered cases of *Protocol models*, Directed testbench cases, are run
from the ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Case
     - Run
     - How it is reached and what is checked
   * - 1
     - ``credits``
     - The controller model with ``announce_gap`` 0 pulses ``mc_cmd_credit``
       in the cycle in which it raises ``mc_ctrl_up``. The testbench checks
       that this happened on every link and that a read per partition is
       issued with a queue depth of 1.
   * - 2
     - ``resets``
     - All controllers are reset alone (a link error on every partition)
       and released. ``rst_n`` of 32 cycles falls 3, 2, 1 and 0 cycles after
       ``mc0_ctrl_up`` rises. STATUS must then read 0x10F (links up, no
       link error) and a read per partition must return.
   * - 3
     - ``resets``
     - With no controller jitter, the cycles from a command to its beat 0
       are measured once. ``rst_n`` then falls so that beat 0 is due at the
       first edge of ``rst_n`` low and at each of the next three, which is
       checked at ``mcN_rd_*``. The controller model drops the read instead
       when it has already seen ``mcN_link_up`` low, which the testbench
       accepts and prints. The expected beats of the read go with the reset,
       so any beat of it at a client is an error, and the next read of the
       partition must get its own line.
   * - 4
     - ``attach``
     - Two clients read one line in one cycle (partitions 0 and 2) or one
       cycle apart (1 and 3) with the controllers held. The switch puts the
       two reads on consecutive cycles of the request link.
   * - 5, 7
     - ``slots``
     - Pinning sweep. Client 0 reads two columns of a row two cycles apart
       into an idle bank, and four other rows of the bank arrive together at
       every cycle from 10 cycles before to 5 after beat 0 of the first
       burst (each offset from -8 to 5 must be reached). With 3 or 4 row
       slots, one or two of them wait for the first row's slot, for a number
       of cycles that changes with the offset. The data of every read is
       checked. The length of each stall is not visible at the ports and is
       not measured.
   * - 6
     - ``credits``
     - In each partition the controller queue is filled and held, two reads
       of one row wait for a credit, and the queue then drains one entry per
       cycle, so credits come in consecutive cycles. Exactly two commands
       must follow, one for each line, with different tags.
   * - 8
     - ``attach``
     - The held storms above. Four partitions return 16 bursts of four
       waiters each into the same four clients at once, so the return links
       stall. The stall of the walker itself is not visible at the ports.
   * - 9
     - ``attach``
     - Landing sweep. The cycles from a read's handshake to beat 0 of its
       burst are measured once. Read B of the same line then comes at each
       cycle from 14 before to 5 after that beat 0 (each offset from -12 to
       4 must be reached), and read C four cycles after B. At most two
       commands may be sent for the line, so a B that enqueues in the
       landing cycle must leave its burst attachable for C, and a B after
       the landing must not attach. The data of A, B and C is checked.
   * - 10
     - ``credits``
     - A read waits for a credit behind a held queue, and a read of another
       bank arrives at 16 offsets around the release of the queue. At least
       one offset must give the picked command and the fast-path command in
       consecutive cycles.

After a link error the partition stops sending commands. It takes the beats
on ``mc_rd_*`` up to the cycle of the fall, and beat 1 of a burst whose
beat 0 it took, and ignores every later beat. A burst cut before its beat 1
is never returned. The reads that the partition still holds are never
answered, and every client with such a read stops at it until ``rst_n``,
because its beats leave in request order. Every other client and the
register port keep working. The ``linkerr`` run checks both sides, and its
``linkbeat`` part checks which beats are taken.

An access in the first cycle after ``rst_n`` ends comes from the clients,
which keep ``arvalid`` high through every reset in traffic. After every run
the testbench waits until all expected beats have arrived, and runs that end
with ``check_counters`` compare ``ARRIVALS_p`` with the good requests seen at
the ports for that partition since the last ``rst_n``, ``ISSUED_p`` with the
commands seen at ``mcN_cmd_*``, and require ``ATTACHES_p`` + ``ISSUED_p`` =
``ARRIVALS_p``.

Measurements
~~~~~~~~~~~~

``read_beats_per_cycle`` is the number of R handshakes on all four clients
in the window divided by the cycles in it. ``miss_latency_cycles`` counts from
the cycle in which the request sits in the top's AR skid register (the cycle
after the AR handshake, cycle 0) to the cycle in which its command is on
``mcN_cmd_valid``. A command loaded into the command register at the end of
cycle 9 therefore counts as 10.

DRAIN_CAP is seen at ``mc0``. The probe holds controller 0, sends as many
filler reads as its queue depth so that the partition has no command credit,
queues five reads to each of two rows in other banks, and releases the
controller. The next ten commands must alternate between the two rows in
runs of exactly the field's value (1 for a value of 0, and at most the 5
reads left), with the reads of a row in their order of arrival. The first
run continues the arbiter's run from earlier traffic, which the ports do not
show, so the first row and the first run's length (at most the cap) are taken
from the commands. The testbench allows 16 ``reg_clk`` cycles for CONTROL to
reach the main domain after a write or a reset.

Rates
~~~~~

Every register between two units of the top is a two-entry skid register
that passes one transfer per cycle, and ``arready`` is high whenever the
ingress register can take one more request and a slot is free (*Top level*).
The testbench ``iris_rdu_rate_tb`` holds the ports to the rates that follow
from this. Each of its two runs starts the block with both resets at their
minimum lengths, waits for the four controller links, and makes one check
below on the idle block, with controllers at 20 cycles of latency, no jitter
and one cycle from a data credit to beat 0, and with ``rready`` always high.
The reference models check the data of every beat as in ``iris_rdu_tb``.
The checks are not in ``iris_rdu_tb``, because that file must equal the
customer's locked copy and already has the twelve runs that sign-off allows
a testbench.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Check
     - Stimulus and expectation
     - Source
   * - accept rate (``+test=accept +seed=21``)
     - Each client in turn sends 33 back-to-back reads of new lines, spread
       over the four pseudo-channels in turn, so that each partition gets
       one read every four cycles. The first 32 fill the client's reorder
       slots and must be taken in 32 consecutive cycles. The 33rd must be
       taken in the cycle in which beat 1 of the oldest read is on R, the
       first cycle in which that beat can be there.
     - *Top level*, Units and Request path
   * - stream, AR side (``+test=stream +seed=22``)
     - All four clients at once, client c sending 24 back-to-back reads of
       new lines to pseudo-channel c + 1, so that no two streams share a
       partition or a client. On its way into an idle partition a read
       passes four buffers of two entries (the ingress register, the
       switch's client input and link registers, the partition's input
       buffer), which fill at one read per cycle whatever the partition
       does. The first eight reads of each stream must therefore be taken
       in eight consecutive cycles.
     - *Top level*, Units; *Partition microarchitecture*, Arrival pipeline
   * - stream, R side (``+test=stream +seed=22``)
     - The same streams. The partition takes one read every two cycles and
       sends one beat per cycle, its six landing bursts cover the loop at
       that rate, and the client takes one beat per cycle. The 48 beats of
       each stream must therefore leave on R in 48 consecutive cycles.
     - *Specification*, Latency and throughput; *Partition
       microarchitecture*, Landing and fan-out, Return link

The workload's ``read_beats_per_cycle`` is left to sign-off's goal check,
and the testbench sets no bar on it.

Both sign-off configurations list ``iris_rdu_rate_tb`` as an extra bench.
Sign-off runs it in the mutants check, where every run must pass with no
mutant on, and in the coverage check, where a failing run fails the check.
It does not run it in the bench check or at gate level, and at a release
the mutants and coverage checks count ``iris_rdu_tb`` alone. A rate fault
is therefore caught by CI's function steps and by any run of those two
checks, but not by a release run on its own.

Running
-------

Sign-off builds and runs the testbench from ``design.json``::

    signoff run signoff/iris_rdu.toml --only design,bench

Without sign-off, the same build is Verilator's ``--binary --timing`` with
``--timescale 1ns/1ps`` and ``--top-module iris_rdu_tb`` on the files of
``design.json`` (the design's, then the bench's), the macro models in
``sim/macros`` and a behavioural model of the kit's clock-gate cell
``ICGx2_ASAP7_75t_L``, which sign-off supplies itself. A run is then, for
example::

    obj_dir/Viris_rdu_tb +test=workload +seed=1 +period_ns=1.111

The rate testbench is run by the mutants and coverage checks::

    signoff run signoff/iris_rdu.toml --only mutants,coverage

or built the same way with ``--top-module iris_rdu_rate_tb`` and
``tb/iris_rdu_rate_tb.sv`` in place of ``tb/iris_rdu_tb.sv``.

Mutants
-------

The mutants check of sign-off draws its mutants from the RTL and runs every
run of both testbenches on each. The top's counts below are from
``signoff run signoff/iris_rdu.toml --only mutants --out build/mut/top -j 6``
before the checks above were added and from the same command with the
testbench as it stood before the ``records`` run (682 s). The partition's
count comes from the same testbench with ``u_part0`` mutated. Its first runs
used a run-time copy of its configuration with the model entry of
``fakeregfile_64x64`` added, which the configuration now has itself. The
first of them already had the exhaustion, latency and link checks, and the
second added the attach boundary and the upper limit of the credit timing.
The last column is the run with ``records`` added, made with
``--only lock,design,bench,mutants,coverage -j 3`` at each level (see
Results).

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 24 14 14 14 14 20

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
     - With ``records``, all and control
   * - ``iris_rdu`` (bars 26 and 14)
     - 26 of 30
     - 28 of 30
     - 12 of 20
     - 15 of 20
     - 28 of 30, 15 of 20
   * - ``rdu_part`` (bars 26 and 14)
     - 23 of 30
     - 24 of 30
     - 18 of 20
     - 18 of 20
     - 26 of 30, 18 of 20

With the ``linkbeat`` part in the ``linkerr`` run, the same command at
commit 8167237 caught 28 of 30 and 16 of 20 at the top and 26 of 30 and 19
of 20 in the partition. Run F1 (see Results), with the rate checks in
``iris_rdu_rate_tb`` at commit 4d444a9, caught 29 of 30 (one more proved
equivalent) and 16 of 20 at the top, and 26 of 30 and 19 of 20 in the
partition (one more control mutant proved equivalent). Coverage passed at
both levels, with all lines and 371 of 375 branches at the top and 236 of
237 in the partition, the branches left being those named under Results.
The mutant that the rate testbench adds at the top is the input buffer of
``u_part2`` that drops its ready for a cycle after a push into an empty
buffer, which ``stream`` catches. Sign-off reports that ``iris_rdu_tb``
alone catches 28 of 30 at the top, the count that binds at a release.

The top-level mutants caught by the new checks are a waiter free queue allowed to fill to 12 (exhaustion, a hang or a reused
chain head), group 6 of the waiter free list never found (only 122 of 128
reads reached the partition), a pending count stuck at 0 (a hang with two
bursts pending in a slot), the tail gate of slot 35 opened by other slots (a
tag slot index outside its bank) and an inverted walker start flag (a data
credit 9 cycles after beat 0 of the first burst after reset). In the
partition, the attach boundary catches the mutant that drops the landing
check of the decision, whose read then attaches in the landing cycle. The
``records`` run catches two more partition mutants. The written flag of
waiter record 241 that holds for one cycle only loses the waiters behind that
record when an attach writes it (``no R beat for 6001 cycles with 14 beats
outstanding``). An inverted term of the group search of the burst free list
hands out an entry that is in use once entries 0 to 159 are taken
(``mc0: command tag 0x17800 reuses the chain head of tag 0x17800 in
flight``).

The survivors below change nothing that the ports show, as far as we could
follow them through the RTL, and are left as they are:

.. list-table:: Survivors without a visible change
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Why the ports cannot show it
   * - row register gates of the open-row table: reset term dropped, or
       opened on a hit as well
     - The row flops have no reset and are written before use, and a hit
       writes back the row that is already stored.
   * - CONTROL load repeated while the request level is high
       (``rdu_reg_port``)
     - The held value is stable while the request is high, so the same
       value is loaded again.
   * - reset value of a return crossbar round robin
     - The order among partitions at the crossbar is free, and the reorder
       buffer restores request order on R.
   * - bit 1 of the fan-out return queue write pointer inverted
     - Records are pushed only in phase 0 cycles, and the bit flips twice
       between two of them, so the pointer is right whenever it is used.
   * - beat 1 index of the landing ring also loaded on beat 1
     - The index is used in the beat 1 cycle, before the extra load, and
       is loaded again by the next beat 0.
   * - burst entry 78 never free, or entry 211 left free in the bitmap
       when it is taken (``u_burst_free``)
     - At most 127 bursts can be pending (128 reads less a controller queue
       of at least 1), so with the 48 tail entries and the queue of 4 at
       most 179 entries are in use. The search then takes from groups 11
       and 12 at most, so entries from 208 up are never taken, and one
       missing entry among the 208 free ones is never missed.
   * - column map and waiter RAM: chip enable or read enable stuck at 1,
       clock inverted
     - Extra reads land after the registered read data has been taken, and
       in zero-delay simulation a macro clocked on the falling edge returns
       the same data to the same register.

Mutant 110 of the top's control draw (the idle-and-request term of
``control_write`` in ``rdu_reg_port`` inverted) also survives, in run F1
as before. It has not been followed through the RTL, so it is not in the
table.

The new checks were seen to fail on these mutants: the tag slot index
(``mc3: command tag slot index 35 is not a slot of bank 0``), the chain head
of a burst in flight, the 128 reads under a held controller (``took 122
reads``), the credit timing (``data credit 9 cycles after beat 0``) and the
attach boundary (``decision 1 cycles from beat 0 attached, expected
enqueue``). The 8 or 9 cycle miss latency, the 6 idle data credits and the
exact DRAIN_CAP order have not yet been seen to fail on a bad design.

A lost clear of one written flag of the waiter list (the compare of record
i taken against i XOR 1) was caught by the random exhaustion rounds in a run
before the attach boundary was added, as a hang, and survives the final
testbench. The attach boundary draws random numbers before the exhaustion,
so the random mix changed, and the mutant shows only when a record and its
neighbour are freed in a particular order. It needs a directed pattern. In
the last top run this mutant sits in ``u_part2``, which the ``records`` run
does not load.

Results
-------

Run B1 is ``signoff run signoff/iris_rdu.toml --only design,bench`` with the
eleven runs of the table above, on the RTL with the pin-level reset gating of
the client and register ports. Design passed 14 of 14 items and bench 15 of
15, in 58 s with the build. The CPU times below are from its run logs.
Coverage and mutants were not run with this testbench.

.. list-table:: Run B1
   :header-rows: 1
   :widths: 40 14 10 36

   * - Run
     - Verdict
     - CPU (s)
     - Figures and notes
   * - ``test=workload,seed=1``
     - PASS
     - 0.40
     - ``read_beats_per_cycle`` 3.800
   * - ``test=latency,seed=2``
     - PASS
     - 0.07
     - ``miss_latency_cycles`` 9
   * - ``test=random,seed=3``
     - PASS
     - 0.85
     - ``random_beats_per_cycle`` 2.228
   * - ``test=attach,seed=4``
     - PASS
     - 0.96
     - a second read attaches up to 8 cycles before beat 0 of the first
   * - ``test=slots,seed=5``
     - PASS
     - 0.78
     -
   * - ``test=credits,seed=6``
     - PASS
     - 1.39
     - picked and fast-path commands back to back at two of 16 offsets
   * - ``test=backpressure,seed=7``
     - PASS
     - 0.57
     -
   * - ``test=registers,seed=8``
     - PASS
     - 1.89
     -
   * - ``test=resets,seed=9``
     - PASS
     - 4.53
     - case 3 reached at 0, 1 and 2 cycles, see below
   * - ``test=resets,seed=10,verilator+rand+reset+2``
     - PASS
     - 3.97
     - as above
   * - ``test=linkerr,seed=11``
     - PASS
     - 0.33
     - all four clients had a read in partition 2 and stopped

All runs together take about 16 s of CPU time.

Run B2 is the same command with the checks of the Mutants section added
(``--out build/mut/bench -j 4``). Design passed 14 of 14 items and bench 15
of 15. ``read_beats_per_cycle`` is still 3.800 and ``miss_latency_cycles`` 9,
every channel showed misses of both 8 and 9 cycles, and eight second reads
decided in the landing cycle in the attach boundary. The eleven runs took
11.0 s of CPU time together, the longest being the two ``resets`` runs at
2.6 s each and ``attach`` at 2.1 s.

Run C1 added the ``records`` run (twelve runs, the most that sign-off
allows) and is
``signoff run signoff/iris_rdu.toml --only lock,design,bench,mutants,coverage -j 3``
and the same for ``signoff/rdu_part.toml``. Lock, design, bench and coverage
passed at both levels, and the top's mutants passed. The partition's mutants
met both bars, but the check failed in this run only because the sign-off
configuration still listed them as an open item, and sign-off asks for such
an entry to be removed once nothing fails under it. The twelve runs took 17.9 s of CPU time
together (``records`` 1.1 s).

.. list-table:: Run C1
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``iris_rdu``
     - 100% (875 of 875)
     - 98.9% (364 of 368)
     - 28 of 30
     - 15 of 20
   * - ``rdu_part``
     - 100% (567 of 567)
     - 99.6% (229 of 230)
     - 26 of 30
     - 18 of 20

The branches left are the ``test_mode`` arms of the reset selects in
``iris_rdu``, ``rdu_part`` and ``rdu_reset_sync``, which no functional run
takes, and in ``rdu_reg_port`` the wait of a STATUS or counter read for
the previous crossing to close, which the register host never meets. No
coverage exclusion is used.

In directed case 3, ``mcN_link_up`` falls at the second edge of ``rst_n`` low,
and the controller model drops every read from then on, so a beat 0 due at
the third edge is never sent. The case is reached for beats at the first edge
of ``rst_n`` low and the two after it.

In ``linkerr,seed=11`` every client had a read in partition 2 when its link
failed, so the check that the other clients finish was not exercised in that
run.

Each check of the testbench was seen to fail on a bad input. The port-only
stand-in of ``iris_rdu`` fails every run. A controller model that swaps the
data of its two beats fails ``latency`` on the first beat, and one that sends
bursts without a data credit fails ``credits`` at the link checker. The RTL
before the pin-level reset gating fails the reset checks at the pins
(``axi0_arready high 1 clk edges into rst_n`` in ``credits``, ``reg_ack high
1 reg_clk edges into reg_rst_n`` in ``resets``). A controller model that
announces its queue depth one cycle after ``mc_ctrl_up`` rises fails
``credits`` at case 1, and a third read placed 44 cycles after the second
instead of 4 fails the landing sweep with three commands for one line.

Skid register rates
~~~~~~~~~~~~~~~~~~~

Run F1 is ``signoff run CONFIG --only lock,design,bench,mutants,coverage
-j 4`` at each level on commit 4d444a9, the first with
``iris_rdu_rate_tb``. Lock, design, bench, coverage and mutants passed at
both levels (counts under Mutants). Both rate runs passed in the mutants and
coverage checks. Every client took its 32 reads in 32 consecutive cycles
and its 33rd in the cycle of beat 1 of its oldest read, 43 or 48 cycles
after its first, and every stream left on R at one beat per cycle. In a
Verilator build of the rate testbench alone, outside sign-off, ``accept``
took 0.03 to 0.04 s of CPU time and ``stream`` 0.01 to 0.02 s.

With the ready of ``rdu_skid_buffer`` dropping for a cycle after each
transfer (``in_ready_next`` as ``main_open & !(skid_valid | in_fire)`` in
place of ``main_open | !(skid_valid | in_fire)``), ``--only lock,coverage``
on a copy of commit 4d444a9 passed lock and failed coverage at both levels,
because ``accept`` failed with 8 errors, the first being ``accept rate:
client 0 read 2 of 32 taken 2 cycles after the one before, expected 1``.
``--only mutants`` at the top failed the same way, on its run of ``accept``
with no mutant on. In the Verilator build of the rate testbench alone,
``stream`` failed too (``stream rate: client 0 to mc1, read 2 of 8 taken 2
cycles after the one before, expected 1``).

Each kind of instance was then slowed alone in that build, in a scratch
copy of the RTL in which the instances of one kind use a copy of
``rdu_skid_buffer`` with the slow ready. Every kind fails at least one run.
The last column comes from the ``workload`` run of ``iris_rdu_tb`` with the
same kind slowed, made in an earlier scratch copy.

.. list-table:: One kind of skid register at half rate
   :header-rows: 1
   :widths: 24 12 40 24

   * - Instances slowed
     - ``accept``
     - ``stream`` (first message, client 0)
     - ``read_beats_per_cycle``
   * - ingress registers
     - fails (``read 2 of 32``)
     - fails (``read 2 of 8 taken 2 cycles after the one before``)
     - 3.812
   * - client input registers of the switch
     - fails (``read 4 of 32``)
     - fails (``read 4 of 8 taken 2 cycles after the one before``)
     - 3.813
   * - link registers of the switch
     - passes
     - fails (``client 0 to mc1, read 6 of 8 taken 2 cycles after the one
       before``)
     - 3.804
   * - partition input registers of the crossbar
     - passes
     - fails (``mc1 to client 0, beat 2 of 48 on R 2 cycles after the one
       before``)
     - 1.998
   * - none
     - passes
     - passes
     - 3.800

The workload's figure shows only the crossbar kind. A partition takes one
read every two cycles, so a request register at half rate keeps up with it,
and with the ingress or client input registers slowed the figure even rose
slightly. A link register at half rate sits directly in front of that
partition and is seen only while the buffers in front of an idle partition
fill: a stream into it is taken five reads back to back instead of eight. In
the runs of ``iris_rdu_tb`` the same change moves commands and R beats by a
few cycles, which none of their checks pins down.

The rate checks were also seen to fail on bad inputs of the testbench
itself: a 200-cycle watchdog, controllers held in reset (``the controller
links did not come up``), ``arready`` tied low (``made 0 AR and 0 R
handshakes``) and an unknown test name.
