Protocol models of the Celesta-DDE engine
=========================================

The engine's ordering rules live in two places: the credit, reorder and link
protocol between the front end, the banks, the merge unit and the
DRAM-resident index, and the read-modify-write pipeline inside each bank. Each
has a small Murphi model in ``model/murphi``, checked with Rumur.
``dde_protocol.m`` holds the messages, and ``dde_bank_pipeline.m``
holds one bank cycle by cycle with its tables and a sequential reference.
``make model`` runs both through ``model/murphi/run.sh``. The models are not
part of CI.

Running
-------

``run.sh`` needs ``rumur`` (Debian package ``rumur``) and a C compiler. It
generates each verifier with four threads and stuck-state detection, compiles
it with ``cc -O2 -mcx16 -pthread`` and runs it for at most 300 s. It prints
``PASS`` or ``FAIL`` with the state count for each model and exits non-zero on a property failure, a deadlock, a liveness failure, a crash,
a timeout or a missing tool. On a failure it prints the failed check and the
rules of the counterexample, and the full trace stays in the log under
``build/model``.

A model name and constant settings select one run, for example::

    model/murphi/run.sh dde_bank_pipeline NO_BUCKET_INTERLOCK=true

The settings are written into a copy in the build directory, so the committed
models keep the real design. The switches are listed under Counterexamples.

Message model
-------------

The front end holds one oldest item at its head, an anchor for one bank or a
descriptor. An anchor issues when its bank has a credit and the reorder buffer
has a free slot, and takes the next slot. An anchor whose bank has no credit is
dropped. A descriptor issues alone, once every bank has a credit, and takes one
credit in each. Issue is one item at a time, so a pair issued in one cycle is
two steps of the model.

A bank serves its items in issue order. An item that finds the bank queue
empty may read its bucket straight from the input register, or wait in the
queue as it would behind a full write-back buffer or an older request to its
bucket. Whether a request hits is left free. Every item that leaves the queue
stage returns one credit on its own message, which lands in the top's counter
later. After a core reset each bank sweeps and then returns ``QUEUE_DEPTH``
credits, and ingress opens once every counter is full.

A served request completes its reorder slot. The merge unit retires the oldest
complete results, one or two, into a match beat that stays until the receiver
takes it. Each retired miss goes into the flit FIFO, or is dropped when the
FIFO is full. A flit is sent only with a link credit and only while
``dix_ready`` is high. The wire to the partner carries flits and the changes of
``dix_ready`` in order. The partner frees its buffers at any time and returns a
credit pulse for each free buffer that it has not yet credited, only while it
sees ``dix_ready`` high. On seeing ``dix_ready`` low it voids the credits that
it has returned. One core reset may happen anywhere in a run. It clears every
engine register and leaves the partner and both wires as they are.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Size
     - Model
     - Design
   * - Banks
     - 2
     - 8
   * - Bank queue (``QUEUE_DEPTH``)
     - 2
     - 24
   * - Reorder buffer
     - 3 slots
     - 32 slots
   * - Flit FIFO
     - 1
     - 16
   * - Partner buffers
     - 2
     - up to 255
   * - Core resets in a run
     - 1
     - any

Every unexpected message is an error: a credit that would lift a counter above
``QUEUE_DEPTH``, an item that arrives at a full queue, a result for a slot that
is not outstanding, a flit that finds no credited buffer, a credit pulse from
the partner's current session while ``dix_ready`` is low, and a credit sent
before a core reset that is counted after it. The invariants are that, in
every bank, the top's credits, the credits on the wire, the items in the queue
stage and the credits still owed after the sweep add up to ``QUEUE_DEPTH``,
that the reorder buffer holds exactly the outstanding anchors, and that the
engine never holds more link credits than the partner has free buffers. Each
bank checks that it serves items in issue order, and the receiver checks that
results leave in issue order. The liveness property is that from every state
the engine can drain, with all credits home and the link idle with every
partner buffer credited.

Left out: cycle timing, the spine and result paths (they take no time), the
two issue lanes, the bank pipeline, the candidate queue and its drop counters,
result and flit contents, the register ring, and more than one core reset in
a run.

Bank pipeline model
-------------------

One rule firing is one clock edge. In each cycle the environment offers the
bank nothing, a request (bucket, tag, and at most once in a run an error
injection on one way) or a descriptor, each needing a credit from the top's
counter. Requests carry the open chunk's number, and a descriptor closes it.
The bank is modelled at the edges of the anchor pipeline:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Register
     - In the model
   * - 2
     - Bank input register
     - The item reads at the next edge if it is the head, or joins the queue
   * - 3
     - Bucket SRAM read
     - A request takes the port, a descriptor passes without it
   * - 4, 5
     - Data and corrected registers
     - Delay
   * - 6
     - Compare register, descriptor SRAM
     - A request is looked up against the bucket and the window, a descriptor
       writes its slot and the newest chunk number
   * - 7
     - Result register
     - The updated bucket is registered
   * - 8
     - Write-back buffer
     - The write-back joins the two-entry buffer
   * - 9
     - Bucket SRAM write
     - The oldest write-back is written in a cycle without a bucket read, at
       this edge at the earliest

The head of the queue stage reads when the write-back buffer is not full and
no older request to its bucket lies between its read and the end of its
write-back. Writes drain oldest first in cycles without a bucket read. A
request's write-back reaches the SRAM at edge 9 at the earliest, so a younger
request to the same bucket reads at least seven cycles after the older one.
The scrubber is an item of its own. It reads the next bucket when the port is
idle and the buffer empty, never while a request to that bucket is in flight,
and a request that reads the bucket cancels the scrub's write-back, after
which the same bucket is scrubbed again. The timer that forces a scrub ahead
of the queue is left free, so a forced scrub may take any cycle in which it
changes what happens. A forced scrub is not cancelled, and a request to its
bucket waits for it. The RTL holds every request of the bank, not only those
to the scrubbed bucket, for the 7 to 13 cycles of a forced scrub. The model
does not hold the other requests, and this difference has not been modelled.
The reset sweep writes each bucket once and then returns the credits one a
cycle.

A request's lookup, victim choice, rank update, correction and write-back
follow the tables of the interface specification (section Bank lookup). The
same code updates a sequential reference, applied in issue order when each
request or descriptor reaches edge 6. The bucket is read lazily at edge 6. A
write that lands between an item's read and its compare, and changes what a
request would see, is reported as an error, so the lazy read equals the real
one in every run without an error.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Size
     - Model
     - Design
   * - Buckets
     - 2, one with contents
     - 256
   * - Ways
     - 2
     - 4
   * - Tags
     - 2 (symmetric)
     - 2^21
   * - Chunk numbers
     - modulo 4
     - modulo 2^19
   * - Window and descriptor slots
     - 2
     - 512
   * - Offsets
     - 1
     - 2^14
   * - ``QUEUE_DEPTH``
     - 2
     - 24
   * - Write-back buffer
     - 2
     - 2
   * - Error injections in a run
     - 1, two-bit
     - any

The bucket without contents takes port cycles, write-back places and scrubs
like the other but holds no data, because buckets share nothing but the port.
Chunk numbers wrap after four descriptors here, so a descriptor is held back
while any copy of an entry would wrap into the window. This stands for the
scrubber's visit bound, which the model does not check.

The model checks that every request compares the bucket and the window of the
sequential order (no stale bucket), that each result and victim way equal the
reference's, that every bucket whose last write-back has landed reads the same
as the reference (no insertion lost), that the ranks of a bucket stay a
permutation, that the queue and the write-back buffer never overflow, and that
credits, queue places and the input register add up to ``QUEUE_DEPTH``. The
reference has no scrubber, so every check also holds that the scrubber never
changes a result. Deadlock is checked by two waiting limits: the head of the
queue stage reads within 16 cycles and the oldest write-back drains within 8.
These limits only rule out a hang. At this size the head waits at most 14
cycles (behind a same-bucket request, then a forced scrub of that bucket and a
forced scrub of the other) and a write-back at most 2, which follow from two
buckets and a free scrub timer and are not latencies of the design.

Left out: four ways (two ways give a rank permutation of 0 and 1), 256 buckets,
one-bit errors in the committed run (``INJECTED_BITS=1`` selects them), the
payload of a real two-bit error (the injection flips check bits only, as
``ERR_INJECT`` does), descriptor contents other than the chunk number that
wrote the slot, offsets, the scrubber's visit bound, the counters, the ring, a
core reset in traffic, and the delay of the credit path.

The model differs from the RTL of ``dde_bank`` in these points, which a
reading of ``rtl/bank`` against the model shows and no run has checked:

* The model stalls a request read while the write-back buffer holds two
  entries. The RTL stalls while two reservations are held, and a reservation
  lasts from a request's read to its write.
* In the model a scrub's write-back takes a buffer place, so a scrub can fill
  the buffer and stall a request, and a forced scrub needs a free place. The
  RTL writes a scrub back from a register of its own, ahead of the buffer.
* The model drains the oldest buffered write-back first. The RTL writes entry
  0 before entry 1 whatever their age, and the two entries always hold
  different buckets.
* The model may start an idle scrub while the head of the queue waits on its
  bucket. The RTL starts one only when no head waits.

Decisions
---------

The interface specification does not state these rules, and the models had to
fix them. Where a switch breaks a rule, the model fails.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Reason
   * - A bank returns a credit for a request when it reads its bucket, from the
       input register or from the queue, and for a descriptor when it passes
       into the read stage.
     - A credit per queue exit is lost for every item that reads from the
       input register (``CREDIT_ON_QUEUE_EXIT``).
   * - A descriptor never waits for the write-back buffer or a bucket and does
       not use the bucket port. It occupies the read stage, so no scrub starts
       in its cycle.
     - A descriptor has no bucket to protect.
   * - A write-back joins the buffer at edge 8 and reaches the SRAM at edge 9
       at the earliest. A request holds its bucket until that write, so two
       requests to one bucket are served seven cycles apart.
     - Write data and address come from registers only, so the late read
       decision reaches just the address multiplexer and the write enable.
   * - The port goes to a request read, then to the oldest buffered
       write-back, then to the scrubber. A forced scrub goes ahead of the
       request read but still needs a free buffer place.
     - The buffer must drain when the head waits, and a forced scrub must not
       overflow it.
   * - The scrubber treats a request between its read and the end of its
       write-back like an older request to the same bucket. A queued request
       does not hold it back.
     - Otherwise the scrub writes back a copy without the request's insertion
       (``SCRUB_IGNORES_INTERLOCK``).
   * - The cancel of a scrub's write-back by a request read is kept, and the
       cancelled bucket is scrubbed again.
     - With ``SCRUB_CANCEL=false`` the model also passes, because the buffer
       drains in order. The cancel saves a write.
   * - A forced scrub is not cancelled, and a request to its bucket waits
       until its write-back has landed.
     - Requests to a busy bucket could otherwise cancel its scrub every time
       and break the visit bound. ``FORCED_SCRUB_HOLDS=false`` passes the
       model, which does not check the bound.
   * - The write-back buffer is full when it holds two entries at the read
       decision. Write-backs still in the pipeline are not counted.
     - A write-back that arrives at a full buffer joins it in the cycle in
       which the oldest entry drains, and the model shows no overflow.
   * - A request's write-back keeps an expired way that it does not replace.
       An uncorrectable way that it does not replace moves up by its stored
       rank like every other way, and is written back invalid.
     - Expired and invalid ways are alike to a request, and the injection
       leaves the payload intact.
   * - The partner voids the credits it has returned when it sees
       ``dix_ready`` low. Flits sent before still arrive and take buffers.
       After ``dix_ready`` rises it returns one credit per free buffer.
     - The engine's counter restarts at zero.
   * - ``dix_ready`` stays low until the partner has seen it low and every
       credit pulse sent before has arrived. The engine holds it low for at
       least four cycles after every core reset, so the partner's round trip
       from ``dix_ready`` to ``dix_credit`` must not exceed four cycles, or
       ``rst_n`` must be held low for longer than that round trip.
     - A pulse from before the reset is otherwise counted
       (``SHORT_CORE_RESET``).

Results
-------

The rows for the committed models come from ``make model``, and the others
from ``model/murphi/run.sh dde_bank_pipeline`` with the setting shown. Every
run used four threads on a 15-core machine that ran nothing else, one run at
a time, and the times are the verifier's own. The ``SCRUB_CANCEL=false`` run,
and a run with both kinds of error injected, were given a limit of 900 s. A
failing run stops at the first error that a thread finds, so its counts vary
from run to run.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 14 8 14

   * - Model
     - Settings
     - States
     - Rules fired
     - Time
     - Verdict
   * - ``dde_protocol``
     - as committed
     - 5,473,200
     - 37,613,528
     - 114 s
     - pass
   * - ``dde_bank_pipeline``
     - as committed
     - 35,382,878
     - 84,875,256
     - 296 s
     - pass
   * - ``dde_bank_pipeline``
     - ``INJECTED_BITS=1``
     - 32,227,871
     - 76,294,175
     - 264 s
     - pass
   * - ``dde_bank_pipeline``
     - ``FORCED_SCRUB_HOLDS=false``
     - 31,310,072
     - 78,733,761
     - 269 s
     - pass
   * - ``dde_bank_pipeline``
     - ``SCRUB_CANCEL=false``
     - 51,110,452
     - 129,808,760
     - 439 s
     - pass
   * - ``dde_bank_pipeline``
     - ``NO_BUCKET_INTERLOCK=true``
     - 9,982
     - 12,686
     - 0 s
     - fail, request compares a bucket written after its read
   * - ``dde_bank_pipeline``
     - ``SCRUB_IGNORES_INTERLOCK=true``
     - 22,142
     - 27,226
     - 1 s
     - fail, scrubber holds a stale copy of its bucket
   * - ``dde_bank_pipeline``
     - ``DESCRIPTOR_AT_INPUT=true``
     - 5,701
     - 7,584
     - 0 s
     - fail, request sees a descriptor out of issue order

Both models are cut to finish in five minutes. The message model with the
spine, the result path and the credit wire as separate messages does not
finish in 300 s, so the spine and result paths take no time and the flit FIFO
has one entry (two entries, ``DIX_FIFO_DEPTH=2``, take 192 s). The bank model
gives contents to one bucket only, makes the tags a symmetric type, reads the
bucket lazily at edge 6, and checks for a hang with the waiting limits rather
than a liveness property, which is much slower to check. Injecting both kinds
of error in one run (a copy whose request rule takes any error) takes 493 s,
so the committed run injects two-bit errors and a second run covers one-bit
errors. The committed bank run is close to the limit (296 s here, and 287 s
in a second run), so on a loaded machine it can end without a verdict, which
``run.sh`` reports as a failure.

Counterexamples
---------------

Each switch below breaks one rule, fails its model with the check given, and
is kept as a constant so the run can be repeated. The sequence is the
testbench case that it gives.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Switch
     - Failed check
     - Sequence
   * - ``dde_protocol``
       ``CREDIT_ON_QUEUE_EXIT``
     - Credits plus items in flight
     - The first anchor after reset reads from the input register of an idle
       bank and its credit is never returned. Without the invariant the model
       deadlocks: two chunk closes at an idle engine take both credits of each
       bank and the third descriptor waits for good. Test: ``QUEUE_DEPTH + 1``
       chunk closes without anchors at an idle engine, then one anchor, and
       every descriptor and the anchor's result must go through.
   * - ``dde_protocol``
       ``PARTNER_CREDIT_BEFORE_READY``
     - Credit pulse lost while ``dix_ready`` is low
     - The partner pulses ``dix_credit`` before ``dix_ready`` rises. The
       engine counts nothing while ``dix_ready`` is low, so the link runs
       with one credit less until the next reset.
   * - ``dde_protocol``
       ``SHORT_CORE_RESET``
     - Credit from before the core reset is counted
     - After ``dix_ready`` rises the partner returns a credit. ``rst_n`` is
       pulsed and released before the pulse arrives, and ``dix_ready`` falls
       and rises. The old pulse lands while ``dix_ready`` is high and is
       counted, and the partner, having seen ``dix_ready`` low, credits its
       free buffers again. The engine then holds one credit more than the
       partner has free buffers. Test: a core reset of the shortest length
       while credit pulses are on the wire, with the partner checking that it
       never receives a flit without a free buffer.
   * - ``dde_bank_pipeline``
       ``NO_BUCKET_INTERLOCK``
     - Stale bucket compared, or request compares a bucket written after its
       read, whichever a thread reaches first
     - Requests A and B to bucket X are registered in cycles 1 and 2 at an
       idle bank. B reads X in cycle 3 and compares it in cycle 6, before A's
       write-back lands in cycle 8. With different tags B misses on the old
       bucket and picks the way that A filled, so A's insertion is lost and
       one victim is reported twice. In the design B reads X in cycle 9. With
       the descriptor of A's chunk between them and one tag, B must hit A's
       entry.
   * - ``dde_bank_pipeline``
       ``SCRUB_IGNORES_INTERLOCK``
     - Scrubber holds a stale copy of its bucket
     - At an idle bank the scrubber reads bucket X in cycle 0, and request A
       reads X in cycle 2 and cancels that scrub. Two descriptors take the
       read slot in cycles 3 and 4, and the scrubber reads X again in cycle 5,
       while A is in flight. A's write-back lands in cycle 8, between the
       scrub's read and its compare, and the scrub's write-back, without A's
       insertion, would land after it.
   * - ``dde_bank_pipeline``
       ``DESCRIPTOR_AT_INPUT``
     - Request sees a descriptor out of issue order
     - Request A (chunk c) is registered in cycle 1 and the descriptor closing
       chunk c in cycle 4. Written at the input register, the descriptor
       updates the newest chunk before A's compare, so A treats its own open
       chunk as closed and an entry of chunk c can hit.
