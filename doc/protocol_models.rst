Protocol models
===============

The promotion tracker of each slice moves rows between the hot store, the staging buffer and HBM while lookups and deltas to those rows go on. Its protocol must keep one current copy of every row, apply every delta to it once and in acceptance order, and never stop. We check it with two Murphi models before its RTL is written. The tracker model follows the messages between the slice, the top and the fabric. The pipeline model follows the slice cycle by cycle, with its slot map, transit table, staging buffer, write queue, lanes and hot-store port. Both are in ``model/murphi``, and ``make model`` runs them with rumur, outside CI.

Promotion protocol
------------------

A row is in one of three places: the hot store (its way in the slot map is valid), the staging buffer (it has an entry in the transit table), or HBM. Every lookup and every delta of the slice compares its row with the transit table beside the slot map, and a match in the transit table overrides the slot map. A busy way never hits.

A promotion starts when a lookup misses both, its estimate beats the victim's count (in revision B by more than ``MARGIN``), no promotion is in flight in the set, and two transit entries are free (one when the victim way is invalid). The slice then takes both entries, queues a busy mark for the victim way, and sends a promotion fetch. The lookup waits on the arriving entry.

===============  =========================================================================
entry state      meaning
===============  =========================================================================
copying          leaving: the victim is still in the hot store and waits to be copied out
wb wait          leaving: the victim is in staging, its write-back not yet sent
wb sent          leaving: the write-back is on the output row bus or placed in the fabric request stream
fetch            arriving: the promotion fetch is outstanding
arrived          arriving: the fill is in staging
installed        arriving: the row is in the hot store, its slot-map install still queued
===============  =========================================================================

The leaving side runs as follows:

- The copy-out reads the victim way once no lane write to that way is pending. Deltas of the victim wait for the copy and are then added into staging.
- The write-back carries the staging row. Deltas that reach the victim after it has left are added into staging and also sent as accumulates behind it.
- The entry is freed when the top has reported every one of these writes placed and the busy mark is in the slot map.

The arriving side runs as follows:

- A delta to a row in state fetch is sent as an accumulate and marks the entry stale. A stale fill is dropped and the row fetched again, which orders the read behind the accumulates. After two stale fills the promotion is abandoned, the way becomes invalid, and the waiting lookups are sent again as new lookups.
- A clean fill is written into staging and the waiting lookups are answered from there as staged responses. Deltas to the row are added into staging.
- The install writes the staging row into the victim's way of the hot store and queues the slot-map install. From then on deltas to the row go to the hot store, and lookups of it are hot hits. The entry is freed once the install is in the slot map.

Per row, the fabric sees commands in the order the slice decided them. A row with a write or accumulate that is not yet placed in the fabric request stream keeps a transit entry, and reads of it wait.

Rules
~~~~~

The models forced the following rules. Each names the finding that forced it (see "Findings").

#. A fill is installed only after the victim's copy-out has read the victim way (M1).
#. An abandoned promotion leaves the way busy until the copy-out has read it, and the copy-out then marks the way invalid (M2).
#. A fill is stale when its entry is marked stale, or when a delta to its row is sent as an accumulate in the cycle the fill arrives (P1).
#. A lookup that finds its row installed in the transit table reads the hot store at the entry's way and queues no count update. Count updates come only from slot-map hits, because the word they write is the word the lookup read (P2).
#. The install waits for lane writes into its staging row, and a delta to the row does not issue in the cycle the install starts (P3).
#. A promotion decision retargets the deltas in the window. Deltas of the fetched row that resolved cold now target the arriving entry (P4), and deltas of the victim that resolved to its way now target the leaving entry (P5). A delta whose slot-map compare falls in the cycle of the decision sees the decision. A retargeted delta issues no earlier than the next cycle (P6).
#. The victim write-back leaves only when no lane write into its staging row is pending, and a delta to the row does not issue in the cycle the write-back leaves (P7).
#. An entry is freed only when no delta in the window targets it (P8), no lookup that matched it in cycle 5 is still in the pipeline or waits on it (P9), and no lane write into its staging row is pending. A leaving entry also needs every write placed and its busy mark in the slot map (P10).

Tracker model
-------------

``tracker.m`` models the messages. A slice with one set holds the slot map, the transit table and the staging buffer. The request bus and the output row bus carry reads and writes to the top, the top keeps the fetch context and places commands in one stream, and the fabric executes the stream in order and returns fills in read order through the fill FIFO. Fills, placed notices and cold responses are delivered to the state that expects them, and each delivery asserts that its receiver is in such a state, so a message that a state does not expect is an error. The pooling unit issues lookups and deltas and sends fences. A row value is the number of its deltas applied, so every copy of a row can be compared with the deltas accepted for it.

The model checks:

- ownership: a row is current in at most one way or staging entry, a row has at most one transit entry, and a set has at most one promotion in flight,
- data: a response holds every delta fenced before its lookup and no delta not yet accepted, a write-back is never older than the fabric row, and a row with nothing in flight holds every accepted delta,
- order: deltas are applied in acceptance order in the hot store, in staging and in the fabric, and no read of a row is decided while a write of it is not placed,
- deadlock: from every state, a state with no lookup, delta or transit entry in flight can be reached.

=======================  =====  ===============================================================
size                     value  reason
=======================  =====  ===============================================================
rows                     2      both in one set of one way, so each promotion evicts the other row
transit entries          2      one per row at most
staging entries          2      one promotion with a valid victim
lookups in flight        2      a lookup can wait on an entry while another arrives
deltas in flight         2      two deltas of one row, or one of each
deltas per row           2      a stale fill, a refetch and a second stale fill
request bus credits      1
write-back bus credits   2      with one, a delta never meets a write-back that has left the slice and is not yet placed
fetch context            2      a read can be sent again behind another
request stream           2
fill FIFO                1
=======================  =====  ===============================================================

The reset runs set ``RESET`` to one ``rst_n`` alone or one ``frst_n`` alone, at any point of the run. They keep one delta in flight and accept no delta after the reset. The core reset lets any prefix of the stream up to the fabric's one credit complete in the fabric and drops the fills of those reads on arrival. The fabric reset clears the stream and the fill FIFO, marks rows whose writes it drops as lost (the interface counts them and does not restore them), and sends again every read without a fill, oldest first.

The tracker model leaves out the lanes, the hot-store banks, the slot-map write queue and every cycle count, which the pipeline model has. It has one set and one way, so victim choice among ways is not checked. Whether an estimate beats a count is a free choice, so revisions A and B are both covered and the counts themselves are not. Ageing and configuration writes are left out. A fence stands for a configuration packet and comes as soon as no delta is left in the slice, which is earlier than the interface's fence and so a stricter check. A lookup sent again after an abandonment goes on as a cold lookup and starts no promotion, so repeated promotion attempts of one lookup are not covered.

Pipeline model
--------------

``pipeline.m`` models one slice cycle by cycle. One rule firing is one clock cycle, and its parameters are the inputs of that cycle: a lookup with its sketch outcome, a delta, a fill, a placed write, a staged-response credit, and the window slot that the scheduler picks.

==========================  ==================================================================
part                        as modelled
==========================  ==================================================================
lookup pipeline             cycle 4 takes the slot-map port, cycle 5 compares the slot-map word and the transit table, cycle 6 takes the hot-store port and answers, or waits, or decides a promotion. Lookups never enter at two consecutive edges.
slot map                    one set of one way, single port, each write a whole word (valid, busy, row)
write queue                 count updates, busy marks and installs in order, count updates of one way merged, one place per lookup credit and per arriving entry
slot-map free cycles        the write queue and delta reads alternate while both wait
transit table and staging   two entries with the states of "Promotion protocol"
delta window                deltas wait for a slot-map read, compare one cycle later, and issue to the hot store, staging or the fabric. Deltas of one row never pass each other. A slot takes a new delta in the cycle after its delta issues, as the slice's delta credit allows.
fence                       a configuration packet comes when the window, the lanes and the retry register are empty and no accumulate waits on the write-back bus, as the slice's last delta credit waits for its lane writes
lanes                       a row every ``BEATS`` cycles, the write ``BEATS`` + 1 cycles after issue, the result of the last issued row forwarded to a delta of the same place
hot-store port              one access per cycle. Hot reads first, then a lane write (a lane write that loses to a hot read waits in a retry register), then the tracker's copy-out or install, then a lane read.
top and fabric              write-back bus of two, placed notices at any cycle, fills at any cycle, cold reads and cold accumulates served at once
==========================  ==================================================================

It checks ownership, data and order as the tracker model does, and also that a lookup answer holds its own row, that a lane write or read finds its row still in place, that the slot map matches the hot store whenever the write queue is empty, that the write queue and the write-back bus never overflow, and that a lookup never waits on a free entry. Deadlock is checked as in the tracker model, and both models also run with rumur's deadlock detection. Rumur cover statements must each be reached, so a change that makes a path unreachable fails the run (forwarding, retries, merged count updates, retargeted deltas, stale fills, staged responses from both sides, accumulates behind a write-back).

The 32-lane run has ``BEATS`` = 1 and a window of two deltas. The 8-lane run has ``BEATS`` = 4 and a window of one delta, to stay within its time (with two it took 347 s). Both use two rows, two entries, two lookup credits, two deltas per row, a write queue of three and a write-back bus of two.

The pipeline model leaves out:

- the second hot-store bank and the bank scheduling of the window, since one set lives in one bank,
- the victim choice among ways and the counts, with the same free choice as the tracker model,
- the sketch and its forwarding loop, ageing and configuration writes,
- the order between the request bus and the output row bus, with cold reads and cold accumulates served at once (the tracker model checks that order),
- abandonment, since a stale fill is always fetched again here (the tracker model checks it),
- the staged-response credit per response, since one credit pulse sends every ready staged response,
- a fence that passes while an accumulate sent behind a write-back is still unplaced, which the slice allows because that delta is also in staging, since the model's fence waits for every accumulate,
- resets.

Runs
----

``make model`` runs every model in turn on four threads (``MODEL_THREADS``), and fails a run on an error trace, on an unreached cover, on a crash, and after 300 s (``MODEL_TIMEOUT``). Rumur's C output is compiled with ``-O2 -mcx16``. The figures below are from one ``make model`` on this machine with rumur v2025.02.02, on 24 December 2026. The pipeline runs spend most of their time proving the deadlock property after the search.

======================  =========================================  ==========  ============  ==========  ======
run                     differs from the model file                states      rules fired   wall time   result
======================  =========================================  ==========  ============  ==========  ======
tracker                                                            1,294,129   5,366,499     43 s        pass
tracker_core_reset      ``RESET`` = 1, one delta in flight         1,300,096   6,886,685     36 s        pass
tracker_fabric_reset    ``RESET`` = 2, one delta in flight         6,530,981   23,685,452    184 s       pass
pipeline                                                           625,047     3,664,349     175 s       pass
pipeline_lanes8         ``BEATS`` = 4, window of one delta         583,891     3,053,849     125 s       pass
======================  =========================================  ==========  ============  ==========  ======

The whole ``make model`` took 610 s with compilation. The tracker model's three runs take 263 s together. The pipeline model's two take 300 s, which is at the five-minute limit on four threads, so with fewer threads or a busier machine that model runs past it. Every run stops at 300 s and fails then.

Findings
--------

Every finding came as a counterexample trace. ``model/murphi/counterexamples.txt`` takes each fix back out of its model, and ``make model-counterexamples`` checks that every such run fails again with the message of the check that found it, so each trace can be printed again for its testbench case (``build/murphi/counterexample_ID.log``). The directed cases named below belong to ``+test=promotion``, and each runs at 8 and 32 lanes with the row checked against the reference model after a configuration read.

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 40

   * - id
     - failing case
     - decision
     - testbench case
   * - M1
     - A clean fill was installed into the victim's way before the copy-out had read the victim, so the write-back carried the new row (tracker model, "victim way lost its row").
     - Rule 1.
     - Promote row B over hot row A while A's copy-out is held back by hot reads to its bank and a delta to A in the lanes, with fills returned at the fabric model's shortest latency. A's write-back must carry all of A's deltas.
   * - M2
     - Two stale fills abandoned the promotion and invalidated the way while the victim was still waiting for its copy-out ("victim way lost its row").
     - Rule 2.
     - As M1, with two deltas to B so that both of B's fills are stale. A's write-back must carry all of A's deltas, ``SLICE_STATS`` counts one abandoned promotion, and the next lookup of B is cold.
   * - P1
     - A fill arrived in the cycle a delta to its row was sent as an accumulate. The fill was taken as clean without the delta, and the installed row missed it ("settled row holds every accepted delta").
     - Rule 3.
     - Sweep the fabric model's fill latency so that the fill reaches the slice in each cycle from 4 before to 4 after a delta to its row.
   * - P2
     - A lookup matched an installed entry while its slot-map install was still queued, and queued a count update with the word it had read. The update landed after the install and erased it ("slot map matches the hot store").
     - Rule 4.
     - Keep the write queue backed up (lookups to the slice at its highest rate with deltas waiting) while a promotion installs, and look up the promoted row in each cycle after the install. Every later lookup of the row must be a hot hit.
   * - P3
     - A delta to an arrived row issued into staging in the cycle the install copied staging into the hot store, so its lane write landed in staging after the row had left ("delta applied out of order").
     - Rule 5.
     - Sweep a delta to the promoted row over each cycle from 4 before to 4 after the install starts.
   * - P4
     - A delta to row B resolved cold just before the lookup that promotes B was decided, was sent as an accumulate without marking the entry stale, and the clean fill was installed without it ("settled row holds every accepted delta").
     - Rule 6.
     - Sweep a delta to row B over each cycle from 6 before to 2 after the lookup that promotes B enters the slice.
   * - P5
     - A delta to victim A resolved to A's way before the promotion decision and issued after the copy-out, reading a way that no longer held A ("lane read of a way that lost its row").
     - Rule 6.
     - As P4 for the victim's row, at 8 lanes with the lanes busy so that the delta waits in the window.
   * - P6
     - A delta retargeted by the decision issued in the same cycle against the entry's old state ("delta targets an entry that moved on").
     - Rule 6.
     - As P4 and P5 with the window otherwise empty.
   * - P7
     - A delta to a copied victim issued into staging in the cycle the write-back left, so the write carried the row without it and no accumulate followed ("settled row holds every accepted delta").
     - Rule 7.
     - Sweep a delta to victim A over each cycle from 2 before to 4 after its copy-out. The fabric row of A must hold the delta once the writes are placed.
   * - P8
     - A leaving entry was freed when its write was placed while a delta in the window still targeted it ("delta targets an entry that moved on").
     - Rule 8.
     - Deltas to victim A waiting in the window when the top returns A's write-back credit. Every one must reach the fabric row.
   * - P9
     - An entry was freed between a lookup's match in cycle 5 and its wait in cycle 6 ("lookup waits on a free entry").
     - Rule 8.
     - Look up victim A so that the lookup enters the slice 1 to 4 cycles before A's write-back credit returns. Each lookup must be answered.
   * - P10
     - A leaving entry was freed when its write was placed, before its busy mark reached the slot map, so a later lookup or delta hit the dead way ("read of a way that lost its row").
     - Rule 8.
     - Keep the write queue backed up while a promotion is decided and return A's write-back credit at once, then look up A and send deltas to A. Lookups of A must be cold or staged and no delta may be lost.

Checks seen to fail
-------------------

Each finding above is also a check seen to fail: the ownership, data, order and slot-map checks, and the assertions on lane writes, waiting lookups and retargeted deltas. Two more lines of the counterexample list break the deadlock checks on purpose:

- D1 keeps lookups that wait on a leaving entry from ever becoming ready, and the pipeline run stops with rumur's deadlock error.
- D2 keeps a fill with two deltas from ever being installed, and the tracker run fails the liveness property.

``make model-counterexamples`` runs each line on one thread, so that the search order, and with it the trace, is the same every time. It ran all fourteen lines after the runs above, and each failed with its expected message (``COUNTEREXAMPLES PASS``, 613 s in all). The longest were D2 (141 s), D1 (105 s) and P4 (100 s).

Open weaknesses
---------------

- The sizes are the smallest at which requests collide, so a fault that needs two sets, two ways, two banks or more than two rows in flight is not covered. Victim choice among ways and bank scheduling rest on the testbench.
- The pipeline model never holds more than two writes in its write queue of three, so the queue's sizing rule (a place for every lookup credit and every arriving entry) is not stressed. The queue overflow assertion of the testbench must cover it.
- At these sizes a victim's write-back always leaves the cycle after its copy-out, because no other write can fill the write-back bus, so a delta never issues into a copied row before its write leaves. The part of rule 7 that waits for pending lane writes is argued and not exercised.
- With one delta in its window, the 8-lane run never holds a cold delta of the fetched row at a promotion decision, so the retarget of rule 6 for the fetched row is reached only in the 32-lane run. The retarget of the victim's deltas is reached in both.
- The pipeline model's lane latency (write ``BEATS`` + 1 cycles after issue) is a choice of the model. The RTL may take longer, and no run was made with a longer latency.
- The deadlock property says that from every state the slice can drain. It does not say that it drains under every fair schedule, so starvation of one delta or lookup behind an endless stream of others is not checked.
- Reset runs have one reset each, one delta in flight, and no delta after the reset. Resets in the pipeline model, and resets of both domains together, are left to the testbench (``+test=resets`` and ``+test=reset_sweep``).
