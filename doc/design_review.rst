===========================
Tongariro-MTT design review
===========================

Before design work the plan was reviewed from the requirements and the plan
alone. The review worked concrete cases through it (ordinary operation, limits,
errors and mode changes, and the budgets) and reported only faults it could
show. Every finding was accepted, and the Tongariro-MTT specification carries
each fix. A serious finding gives wrong results, stops progress or misses a
target. A minor one takes away margin that another budget needs.

Each finding names the model, bench (``+test=NAME``) or flow run that covers
it. The Murphi model runs are entered below, from the Bank protocol and pipeline
models, section Results. Bench results are from ``make bench`` and the placement figures from the runs records at the revision that the README names.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - Back-to-back single-page hits at random addresses need one guest line
       and one host line per cycle. With one response port per side both
       land on one side in half the cycles, and the rate falls to about 0.75
       pages per cycle.
     - serious
     - Four walker response ports, one per kind on each side. The issue stage
       looks ahead to pair lookups for two different banks.
     - ``+test=workload`` (at least 0.95 pages per cycle),
       ``+test=random_hits`` (prints its rate)
     - workload 0.992 pages per cycle, random_hits 0.689 (bench); flat timing not run
   * - O2
     - Banks 0 and 2 both hold responses and the west arbiter grants bank 0.
       Bank 2 must refuse the lookup reaching its tag SRAM in the same cycle,
       so the refusal crosses bank 0, the top, bank 2, the top and the walker
       within 909 ps.
     - serious
     - A three-entry response FIFO per bank, and the bank pipeline takes a
       lookup only when a registered count of free entries against the
       lookups in T and D allows it. ``lk_ready`` comes from the bank's
       two-entry input buffer and is registered too.
     - ``+test=random_hits``, ``+test=misses`` (no lost or repeated
       response), flat timing script (no path from a response grant to a
       tag SRAM address)
     - random_hits and misses pass (bench); flat timing script not run
   * - O3
     - A lookup of line A reads the tags of set 5 and hits way 0. In the next
       cycle a fill of line B takes way 0, and in D the lookup reads B's data,
       giving four pages of another VM's memory. The mirror case reads a line
       twice.
     - serious
     - A fill never writes a set that a lookup in T or D is reading, and an
       MSHR is freed only after its waiters are answered. A lookup that joins
       at the edge its line's fill arrives is kept.
     - ``make model`` (bank_pipeline: fills against lookups in T and D, joins
       at the fill's edge, FIFO writes and credit, invalidation at the write),
       ``+test=retry_storm``, ``+test=misses``
     - bank_pipeline passes (1,311,025 states, 54 s); retry_storm and misses pass (bench)
   * - O4
     - A deregistered region whose table entry is invalid or carries another
       key. The fill writes it, the replay misses again and reads again
       forever, and the in-order front end stops every VF.
     - serious
     - A valid flop per descriptor entry. The fill writes the missing
       request's index into the entry and clears the entry's valid field when
       the fetched descriptor does not match, so the replay hits and ends in
       a key fault.
     - ``+test=faults`` (invalid and foreign descriptors end in status 1)
     - faults passes (bench)
   * - O5
     - A single-page hit held a context for about 13 cycles, so 8 contexts
       gave 0.62 pages per cycle, while four MSHRs per bank capped misses at
       any context count. Hit throughput scaled with the contexts and miss
       tolerance did not, the reverse of the requirement.
     - serious
     - Contexts are groups of four page slots in one in-order ring with no
       gaps, each bank has eight MSHRs, and a miss finding none free gets a
       retry.
     - ``+test=workload`` at ``WALK_CONTEXTS`` 8 and at the chosen value,
       ``+test=misses`` (pages in flight grow with ``WALK_CONTEXTS``)
     - workload gives 0.992, 0.992 and 0.993 pages per cycle at 8, 16 and 20 contexts; misses passes
   * - L1
     - A host leaf line is being read when the hypervisor changes the entry
       and invalidates. The old fill then installs the old entry, and a lookup
       that joined its MSHR after the invalidation gets stale data.
     - serious
     - An invalidation marks busy MSHRs and the walker's descriptor read
       stale. A stale fill answers only the lookups already waiting and
       installs nothing. The acknowledgement waits for every stale fill.
     - ``make model`` (bank_protocol: stale and error fills, invalidation at
       any time, ID reuse, one MSHR per line, with two ways and with one),
       ``+test=invalidate``
     - bank_protocol passes (4,307,482 states, 69 s, and 2,667,291 states,
       41 s with one way), invalidate passes (bench)
   * - L2
     - A read is outstanding when ``rst_n`` pulses. After the reset its ARID
       is reused, the old beat arrives first and is installed as the new
       line. Gating ARVALID with reset also drops it before ARREADY.
     - serious
     - The AXI port's handshake and outstanding state are reset by
       ``m_axi_aresetn``. After a core reset the port discards old beats and
       reuses no ARID that still has an old read outstanding.
     - ``+test=core_reset`` (slow fabric, a request needing a fill in the
       first cycle after reset)
     - core_reset passes (bench)
   * - L3
     - A port gated by an asynchronously asserted copy of reset changes
       ``wr_ready`` and ``run_valid`` between clock edges. On release it opens
       cycles before the walker leaves reset, and a request taken then is
       lost.
     - serious
     - Each port is gated by the same registered reset that resets the logic
       behind it.
     - ``+test=core_reset``, ``+test=ring_reset``, ``+test=idle_reset``
       (an access in the first cycle after each reset, no handshake while in
       reset)
     - core_reset, ring_reset and idle_reset pass with their port assertions (bench)
   * - L4
     - A core reset while a bank is idle gives its gated flops no clock edge.
       Valid bits and MSHRs keep their old state, and the first lookup after
       reset hits a line from before it.
     - serious
     - Each coarse clock enable includes reset, and the leaf gates are
       checked for it.
     - ``+test=idle_reset`` on the RTL and on the netlist of the first
       synthesis
     - idle_reset passes on the RTL (bench); netlist run not done
   * - L5
     - A host leaf fill returns SLVERR and is installed with invalid entries,
       so later requests through the line fault until an invalidation. A
       descriptor fill with DECERR either caches garbage or reads again
       forever.
     - serious
     - An error fill answers its waiters with an error and installs nothing.
       A descriptor read error ends its request with status 5 and no replay.
     - ``+test=faults`` (SLVERR and DECERR on each fill kind, then a good
       access to the same line)
     - faults passes (bench)
   * - B1
     - At 46% the first walker outline held 2,592 um2 of cells, less than the
       scan flops of 16 contexts of four 85-bit slots and the VF table alone
       (about 7,800 flops, 2,800 um2). A bank landed near 34%, and walker
       chains would have held about 2,350 flops.
     - serious
     - Each partition is sized from its own flops, macros and growth (banks
       91 x 99 um, walker 91 x 126 um in the same die). One page field per
       slot, eight walker chains, and the outlines are set again from the
       first synthesis.
     - first synthesis (area per partition), placement of each level
       (utilization)
     - bank routed at 51.1% (fourth route; 46.9% on its first), walker routed at 50.0%
       (second route), against the 46% target; the clock gate clones, balance buffers and
       hold buffers add 8 to 11 points after placement (runs: Partition clock trees,
       Partition routing)
   * - B2
     - Partitions at 230 and 290 ps of internal insertion both passed a 300
       ps cap, giving 130 ps of flat skew. The top's fill register, fed from
       the trunk, sat 300 ps before its destinations and missed hold at FF by
       about 250 ps across the fill bus.
     - serious
     - One flat target arrival for every register. Each partition's pin
       arrival is the target less its internal mean, and the top's register
       groups are delayed to the target.
     - flat timing script (skew, insertion, hold at FF across the hierarchy)
     - ``make check-flat_timing`` on the routed top with every partition's netlist and
       SPEF. The current skew, insertion and hold figures are in the README's targets
       table, with the run that made them.
   * - B3
     - Shares of 35%, 30% and 35% filled the period and left nothing for OCV
       on the top's clock branches and the spread of pin arrivals, so the top
       really had about 248 ps.
     - minor
     - The top keeps 27% (245 ps) and 3% is reserved.
     - flat timing script
     - ``make check-flat_timing``. The current setup figure and the paths that set it
       are in the README's status section, with the run that made them.
   * - B4
     - At 1.0 to 1.2 W/mm2 with bumps on a 50 um grid the top grid drops 1.7
       to 2.0% against a 2.0% share, while a partition drops about 0.2%
       against 1.0%.
     - minor
     - 2.0% for the top's grid and 1.0% inside a partition, with the bumps
       fed along the straps under each pad.
     - signoff ir at each level
     - signoff ir at each level and ``make check-ir_split``. The current drops are in
       the README's targets table, with the runs that made them.
   * - B5
     - The 12 um west mouth holds 218 pins on M4 and M6 at two-track spacing,
       ten fewer than the 228 work request and run descriptor pins.
     - minor
     - One-track spacing for these pins.
     - placement of each level (pin check), global route of the top
     - the top routes with 0 DRC violations. The pins now take the whole mouth (11.88
       um), M6 pins on adjacent tracks and M4 pins on every second track: on adjacent M4
       tracks within the keep-outs a first detailed route left 124 violations at them. In
       the routed top's global route the 228 nets cross the mouth on 17% of M2, 53% of M4
       and 24% of M6 tracks (runs: West mouth in global route of the top)


Findings on the revised plan
============================

A later review of the plan worked the bank's fill rule, the invalidation, the
write-protection ECO and the ring station through their own cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - 64 one-page requests to regions whose first guest lines all fall in
       bank 0 set 0. Retried lookups keep T and D busy on that set, so a
       waiting fill never finds them empty and never completes.
     - serious
     - While a fill waits the bank's pipeline takes no lookup until T and D
       are empty, then writes the fill and answers its waiters. The fill
       finishes in bounded time. In the pipeline model (two MSHRs of two
       waiters) the MSHR is freed at the latest nine edges after it takes its
       fill, not counting edges at which the FIFO is full and ``rsp_ready`` is
       low. At full size the same steps give about 50 cycles (estimate).
     - ``make model`` (bank_pipeline, fill bound), ``+test=retry_storm``
     - bank_pipeline passes, retry_storm passes (bench)
   * - R2
     - An invalidation acknowledged as soon as the caches were cleared, while
       page slots or an open run still held translations from before it.
     - serious
     - After clearing, ``wr_ready`` is held low and the write is acknowledged
       only when every accepted request has had its last descriptor taken and
       no stale fill or descriptor read is outstanding.
     - ``+test=inval_drain``
     - inval_drain passes (bench)
   * - R3
     - A descriptor read in flight across an invalidation returns after it
       and reinstalls a region that software has just revoked.
     - serious
     - The invalidation marks the read stale, its data is discarded, the
       request reads the descriptor again, and the acknowledgement waits for
       the stale read.
     - ``+test=inval_drain``
     - inval_drain passes (bench)
   * - R4
     - The write-protection ECO could need more than 300 instances: a write
       flop per slot (64), their checks and a 64-to-1 select of the VF
       number.
     - serious
     - The base is arranged around the point where the host leaf's W bit
       arrives: each host response lane forms the slot's whole status code,
       the slot takes it whole, and the lanes select their entry one-hot. ECO
       2 then counts 231 instances (45 flops) when its logic is synthesized on
       its own against the base nets it taps, and ECO 1 about 90 (Tongariro-MTT
       specification, section ECO readiness). The VF select at the head slot
       (95 cells) stays in the ECO, since no base function carries the VF there.
     - patched walker and top synthesized with ``make eco-count`` (ECO
       revision's bench passes 14 of 14); the ECO stage's trial on the
       eighth closure pass's routed walker (not a frozen database)
     - fits by the standalone count, with about 70 instances of room, but
       the stage's trial added 318 instances: the slots read merged lane
       status nets, not the named taps, so each slot needs a new cell
       (runs: Closure pass, ninth pass). Bit 1 of the lane code now takes
       the entry's validity; the patch writer on synthesized netlists then
       adds 308 instances, not 343, with no new cell in any slot (runs:
       Closure pass, tenth pass). On the tenth pass's routed walker the
       stage added 309 (282 from the patch writer, 27 from its repair),
       with setup -128.3 ps after its route. The reworked patch counts 268
       by the patch writer against that walker's netlist (Closure pass,
       twelfth pass); the stage has not run with it; open
   * - R5
     - A second ring access arriving while one is pending, or a reply meeting
       a flit that must be forwarded, had nowhere to go.
     - serious
     - The ring master keeps one access outstanding on the whole ring. A
       request arriving while one is pending gets a busy reply in the slot it
       arrived in, and the station's reply waits in a one-entry buffer behind
       forwarded flits.
     - ``+test=ring_pipelined``
     - ring_pipelined passes (bench)


Mutant survivors
================

The mutant check of the sign-off command on the sources (``signoff run
signoff/LEVEL.toml --only lock,design,bench,mutants``) left the mutants below,
M1 to M15 and M17 to M19, that no run of its bench caught. Where the interface could state the rule
that a mutant breaks, the rule was added to the Tongariro-MTT interface and a
bench check tests it. The others change nothing at the ports of ``mtt``, for the
reasons given. A mutant is named by its level and its number in that run.
Numbers can move when the RTL changes (the second arbiter mutant was number 103
in an earlier run). M16 was not drawn. We applied it by hand after the AXI
port's ``blocked_q`` moved to the free clock, and list it because it survives
and is equivalent too.

.. list-table::
   :header-rows: 1
   :widths: 5 30 37 16 12

   * - ID
     - Mutant
     - Rule, or reason it is equivalent
     - Covered by
     - Status
   * - M1
     - ``mtt`` 25: bank 1's request arbiter has its reset condition inverted,
       so the host-leaf lookup always wins
     - The kind that did not make the bank's previous transfer wins
       (interface, Concurrent cases).
     - ``+test=retry_storm`` (arbiter order)
     - caught
   * - M2
     - ``mtt`` 104: bank 1's arbiter updates its state in every cycle in which
       the bank is ready, so an idle cycle hands priority to the host-leaf lookup
     - Cycles without a transfer leave the choice as it is (interface,
       Concurrent cases). The check sweeps the meeting point so that the two
       lookups meet after idle cycles.
     - ``+test=retry_storm`` (arbiter order)
     - caught
   * - M3
     - ``mtt`` 2: bit 5 of the walker's ring head pointer stuck at 1, so the
       pick takes the lowest slot rather than the oldest
     - Lookups of one kind leave oldest first, and a miss takes the lowest
       free MSHR (interface, mtt_walker and mtt_bank), so the leaf lines of a
       four-page request are read with MSHRs 0 to 3 in page order.
     - ``+test=retry_storm`` (pick order)
     - caught
   * - M4
     - ``mtt`` 27: bit 15 of the descriptor cache's write data (key bit 9)
       stuck at 1
     - Equivalent. Bits 29:14 of a cached descriptor hold key[23:8], but
       key[15:8] is the entry index, so only bits 29:22 are compared. Bits
       21:14 of the SRAM's read data have no load in the walker's flattened
       RTL (Yosys), so the stored bit never reaches a port.
     - none needed
     - equivalent
   * - M5
     - ``mtt_bank`` 1: the test enable of the bank's coarse clock gate
       inverted, so in function the gate never closes
     - Equivalent, only power changes. Checked by hand with Yosys's SAT
       solver on the bank's flattened RTL, over all register values: while the
       gate enable is low, 225 of the 231 register cells behind the gate keep
       their value and no SRAM is enabled. ``pipeline_ready_q`` and ``stale_busy`` keep theirs too in
       every state in which the FIFO occupancy is a thermometer code and
       ``stale_busy`` is the OR of the busy stale MSHRs, which reset sets up
       and every update keeps. The stage T payload, which the bank loads
       whenever its pipeline is ready, reaches no register, output or enabled
       SRAM input while ``t_valid`` is low. An open gate therefore changes no
       register that is read and no output.
     - none needed
     - equivalent
   * - M6
     - ``mtt_bank`` 12: bit 191 of the host-leaf data SRAM's read word
       inverted, which flips bit 191 of host-leaf responses (bit 63 of entry 2)
     - Equivalent. The interface ignores that bit. A bank's ``rsp_data``
       reaches only the walker's four response ports, and bits 1 and 191 of
       each have no load in the walker's flattened RTL (Yosys, and the
       walker's structure check lists them as unread inputs).
     - none needed
     - equivalent
   * - M7
     - ``mtt_bank`` 13: the response FIFO's count reads 1 when empty and 0
       with one entry held
     - With every lookup a hit and ``rsp_ready`` high, a bank takes three
       lookups in every four cycles (interface, mtt_bank). One-page hits
       through bank 0 must run at 0.55 pages per cycle or more (0.6957 on the
       RTL). With the mutant the run stops on a request that never completes
       (seed 1, the default), and with seeds 2 and 3 on a rate of 0.4764.
     - ``+test=random_hits``
     - caught
   * - M8
     - ``mtt_bank`` 23: one read pointer copy of the response FIFO stuck at 1,
       which ORs an older entry into bit 1 of the response
     - Equivalent. Bit 1 of an entry is ignored by the interface (the host
       leaf's W bit is unused in this revision) and has no load in the
       walker, as for M6.
     - none needed
     - equivalent
   * - M9
     - ``mtt_bank`` 92: a hit is answered with a retry while no MSHR is free
     - A hit is answered with the line whatever the MSHRs hold (interface,
       mtt_bank). A request whose leaf line hits in bank 1 while eight misses
       hold every MSHR of that bank must complete within 1,000 cycles, long
       before their 3,000-cycle reads return.
     - ``+test=retry_storm`` (hit beside busy MSHRs)
     - caught
   * - M10
     - ``mtt_walker`` 12: bit 0 of the head pointer inverted in the host
       pick's age compare of slot 13 alone (``13 >= head``)
     - Equivalent. A head value and the same value with bit 0 inverted lie on
       the same side of the threshold between 13 and 14, so the compare gives
       the same result for every head value. Yosys's ``sat -prove`` shows the
       two compares equal over all 128 head values, and fails with the
       threshold 12 in place of 13.
     - none needed
     - equivalent
   * - M11
     - ``mtt_walker`` 30 of the draw before the host lanes' status codes
       (not drawn since): bit 1 of the front end's state inverted in the
       compare with FETCH_REQUEST that marks a descriptor read stale, so an
       invalidation in the cycle in which the read is requested leaves it
       fresh
     - A descriptor invalidation finds a read outstanding from the edge at
       which the walker requests it, before the read reaches the AXI port
       (interface, Caching and invalidation). The check steers a one-page
       request's handshake across that edge. With the mutant, a request taken
       three cycles before ``wr_ready`` is seen low reads its descriptor once
       rather than twice.
     - ``+test=inval_drain`` (descriptor window)
     - caught
   * - M12
     - ``mtt_walker`` 108 (109 before the host lanes' status codes): bit 2
       of the settle counter's decrement stuck at 0, so the walker judges the
       drain at the fourth edge after the write lowers ``wr_ready`` rather
       than the eighth
     - ``wr_ready`` stays low for at least the nine cycles after the write
       lowers it, even on an idle block (interface, Caching and
       invalidation). On an idle block it is low for 9 cycles on the RTL and
       for 5 with the mutant.
     - ``+test=inval_drain`` (descriptor window)
     - caught
   * - M13
     - ``mtt_walker`` 26 (25 and, before the host lanes' status codes, 24 in
       earlier runs):
       ``state == READ_LEAF`` inverted in the logic of ``access_done`` alone,
       so the register block's access flag clears in every state but
       READ_LEAF
     - Equivalent. The access flag is read only by the start term, in IDLE,
       and by the walker's clock gate enable. On a VF table read the mutant
       clears it at the edge that enters READ_LEAF rather than the edge
       after, when start no longer reads it and the state's own busy term
       holds the gate open. Otherwise it differs only when ``reg_valid``
       arrives during INV_SETTLE_WAIT or INV_DRAIN, where it would drop the
       access. The station never does that, because it waits for the previous
       access's ``reg_ack`` (interface, mtt_walker), and the walker sends the
       ``reg_ack`` of INVALIDATE at the edge at which it returns to IDLE. ABC's
       ``pdr`` proves the two register blocks equal at every output (the
       access flag and the busy term taken together), from a start of zeros
       on one clock, with ``reg_valid`` allowed only while no access is open.
       Without that condition it finds a difference in four cycles. The
       twelve bench runs pass with the mutant applied by hand.
     - none needed
     - equivalent
   * - M14
     - ``mtt_bank`` 105: ``arrived_q`` stuck at 0 in the fill-take term, so a
       fill for an MSHR that already holds its data would be taken again
     - Equivalent. Every read is one beat, the AXI port reuses an ID only
       after its beat has arrived and drops the beats of reads issued before
       a core reset, and an MSHR sends one miss request for each allocation
       and stays busy until it has answered its waiters. A bank therefore
       never sees a second fill for an MSHR between its fill and its release,
       and the term that the mutant removes never decides. Only a fabric that
       broke the AXI rule of one beat per read could show the difference. The
       twelve bench runs pass with the mutant applied by hand.
     - none needed
     - equivalent
   * - M15
     - ``mtt_walker`` 25 (24 in an earlier run): bit 1 of slot 22's ``sub``
       field stuck at 0 at the edge at which the slot takes a host-leaf
       response that is not a retry
     - Equivalent. Bits 1 and 0 of ``sub`` are read only as the entry index
       of the leader of a response, of either kind, and the guest issue reads
       bits 8 to 2. A host-leaf response that is not a retry ends the slot,
       which leads no lookup again until its next allocation loads the field
       afresh. Nor can the slot take a guest response in the same cycle, which
       could keep it alive. A guest response that is not a retry targets only
       slots that wait for a guest line, and a guest retry targets the slot
       that its tag names, which has a guest lookup outstanding and so waits
       for one. The twelve bench runs pass with the mutant applied by hand to
       slot 22, and with a stronger one that inverts all of ``sub[2:0]`` in
       every slot on every such response.
     - none needed
     - equivalent
   * - M16
     - ``mtt``, not drawn: ``miss_valid &&`` dropped from the load of the AXI
       port's ``blocked_q`` while the source's pending register is empty
     - Equivalent. ``blocked_q`` is read only through ``eligible``, together
       with ``pending_valid_q``. At an edge at which the pending register is
       empty, the register loads ``miss_valid && miss_ready``, so in the next
       cycle ``blocked_q`` is read only if ``miss_valid`` was high, and then
       both versions load the same bit. The term keeps ``blocked_q`` known in
       a four-state simulation before a bank's first miss. ABC's ``pdr``
       proves the two AXI ports equal at every output, from a start of zeros
       on one clock with all inputs free. The twelve bench runs pass with the
       mutant applied by hand.
     - none needed
     - equivalent
   * - M17
     - ``mtt_walker`` 20 at 144b293 and at 29acf12 (runs 90 and 94): ``lead == 2'd0`` inverted in
       ``slot_open``, so no host page counts as an open leader
     - Pages of one request share a host-leaf lookup across their guest
       lines, in either answer order (interface, Concurrent cases). With the
       mutant no page joins an earlier lookup, and host lookups for G = 100
       to 103 read 2, 4, 4, 4 in both sharing runs. Signoff's bench may not
       read the walker's ports, where the lookups are counted.
     - ``+test=host_share`` and ``+test=host_share_late``
       (``make bench-ports``), applied by hand
     - caught outside signoff's bench
   * - M18
     - ``mtt_walker`` 93 at 144b293, 96 at 29acf12 (runs 90 and 94): ``lead == 2'd0`` stuck at 1 in
       ``slot_open``
     - Equivalent. A slot waiting for its host entry has its pending bit set
       only as a leader: a guest entry sets it only with lead 0, a host retry
       re-queues only the leader, and a join clears it. So pending and the
       host state already imply lead 0.
     - none needed
     - equivalent
   * - M19
     - ``mtt_walker`` 111 at 144b293: ``~join_next[j]`` stuck at 0 in the
       join decision, so no page ever joins a picked lookup
     - As M17: host lookups for G = 100 to 103 read 2, 4, 4, 4 in both
       sharing runs.
     - ``+test=host_share`` and ``+test=host_share_late``
       (``make bench-ports``), applied by hand
     - caught outside signoff's bench
