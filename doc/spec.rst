===========================
Tongariro-MTT specification
===========================

Tongariro-MTT is the memory region translator of our VM-facing RDMA adapter.
It takes work requests from the 32 virtual functions (VFs) of the adapter, each
naming a memory region by key and a range of guest virtual addresses, and
returns the host physical memory behind that range as runs of contiguous bytes.

Translation has two stages. The region's page array in host memory gives a
guest-physical page for each virtual page, and the VF's flat host leaf table
gives the host page for each guest-physical page. Pages whose host ranges follow
one another are merged into one run, and runs leave in request order.

The block is built in ASAP7 for 1.1 GHz. It holds about 155,000 placed cells and
25 SRAM macros in one top level (``mtt``) and two kinds of hardened partition,
one walker (``mtt_walker``) and four identical banks (``mtt_bank``). Everything
seen at the ports and registers is specified in the Tongariro-MTT interface,
which is the reference for verification.


Function
========

A work request carries the VF, a 24-bit key, a 48-bit virtual address, a length
in bytes, a write flag and a tag. The walker reads the region descriptor for the
key from its 256-entry descriptor cache, or fetches it from the region table in
host memory on a miss, and checks key, VF, bounds and access rights. A request
that passes is cut into 4 KiB guest pages.

Each page is translated by two lookups. The guest-line lookup reads the 256-bit
line of the region's page array that holds the page's entry and yields the
guest-physical page. The host-leaf lookup reads the line of the VF's leaf table
that holds the entry for that guest-physical page and yields the host page. Both
kinds of line are cached in the four banks, interleaved by line address, and
are read over one AXI4 port on a miss.

The merge stage takes the pages in order, one per cycle. It extends the open run
while the next page starts at the run's end address, and otherwise sends the run
and opens a new one. The last run of a request carries a last flag. A fault ends
the request with one descriptor that carries the status code.

The caches are not coherent with host memory. Software changes a descriptor, a
page array or a leaf table, then writes the INVALIDATE register, and requests
accepted after the write's reply see the change.


Formats
=======

All host and guest-physical addresses are 52 bits and pages are 4 KiB. A cache
line is 256 bits and holds four 64-bit entries. Bit positions and the address
arithmetic are given in the Tongariro-MTT interface, section Formats.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Item
     - Bits
     - Contents
   * - Work request
     - 128
     - length, virtual address, key, VF, write flag, tag
   * - Run descriptor
     - 96
     - host address, length, status, last flag, low byte of the tag
   * - Region descriptor
     - 128
     - valid, VF, key, read and write rights, first virtual page, length in
       pages, page array base
   * - Guest page array entry
     - 64
     - valid, guest-physical page
   * - Host leaf entry
     - 64
     - valid, write permission (W), host page
   * - Cache line
     - 256
     - four entries, entry 0 in the low bits


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 16 18 46 10 10

   * - Level
     - Instances
     - Units
     - Cells (plan)
     - Macros
   * - ``mtt``
     - top
     - request crossbar, response crossbar, AXI read port and fill bus,
       register ring station, reset synchronizers, clock root
     - 12,000
     - none
   * - ``mtt_walker``
     - ``u_walker``
     - front end, descriptor cache, page splitter, page slots, lookup issue,
       response handling, merge and run output, VF table and registers
     - 55,000
     - 1 x 256x128
   * - ``mtt_bank``
     - ``u_bank0`` to ``u_bank3``
     - lookup pipeline, guest-line cache, host-leaf cache, MSHRs, fill,
       invalidation
     - 22,000 each
     - 2 x 64x256, 4 x 32x46 each

The first plan held 118,000 cells, with 18,000 in the walker. The first synthesis
(runs record First synthesis and the walk context count) counted 14,253 cells in a
bank, 48,205 in the walker at 8 walk contexts and 66,672 at 16, and 5,923 in the
top's own logic, so the walker is planned at 55,000 cells at 8 walk contexts and the
plan's flat total is about 155,000 leaf cells. The routed levels hold 155,365 (runs:
Partition routing). Each level's size limit in sign-off is twice its planned size.

The walker exceeds its first estimate in the VF table and registers and in the page
slots, because every slot selects its entry from four 256-bit response lanes, and
the issue and merge selects span every slot. A synthesis with the hierarchy kept
(``make units-mtt_walker``, on the RTL of the closure pass) counts its units as
follows. The flat synthesis that the flow uses gives about 52,000 cells, since
logic is shared across unit boundaries.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells
     - Share
   * - VF table and registers (``u_regs``)
     - 15,479
     - 27.8%
   * - page slots (``u_slots``)
     - 13,975
     - 25.1%
   * - response handling (``u_response``)
     - 9,407
     - 16.9%
   * - merge and run output (``u_merge``)
     - 7,038
     - 12.6%
   * - lookup issue (``u_issue``)
     - 4,945
     - 8.9%
   * - front end (``u_front``)
     - 4,204
     - 7.6%
   * - page splitter (``u_split``)
     - 597
     - 1.1%
   * - total
     - 55,661
     -

Walker
------

The front end registers the request, reads the descriptor cache and checks
the request against the descriptor and the VF table. A descriptor miss is sent
to the AXI port and the request is replayed once the fill is written. The front
end is in order, so a miss holds the requests behind it.

The splitter cuts a checked request into guest pages, which take page slots in
order. The slots form one ring of 4 x ``WALK_CONTEXTS`` entries that is
allocated and retired in request order, with no gaps between requests. A walk
context is a group of four slots and is the unit by which the parameter sizes
the ring. A slot holds the guest-physical page until its host lookup leaves and
then the host page in the same field, with a status code, the byte offsets and
a few flags. Fields of the whole request that the merge needs travel with its
first and last slots.

The issue stage sends at most one guest-line lookup and one host-leaf lookup per
cycle, each toward the side that holds its bank (west for banks 0 and 2, east
for banks 1 and 3). It looks ahead over the ready slots to pair lookups for two
different banks. Pages of one request that fall in one line share one lookup,
and the response carries the tag of the leading slot. A guest-line response also
decides the host-leaf sharing of its pages: each page follows the first page of
the response whose host entry lies in the same leaf line. Across guest lines the
pages join at the host pick. While a host leader waits in the pick stage, its
leaf line is sent to every slot, and an open leader of the same request up to
three slots after it on the same line joins that lookup with the pages that
follow it, when every page of the group then lies within three slots of the
picked leader. The join lands at the next edge. The leaf check's result (the
check of the page against the VF's leaf table size, made once the lookup has
left the pick stage) is held a cycle before the slots take it, so it reaches the
leader and every page that has joined it. A host-leaf lookup waits while a page
of its request within three slots either way has no guest entry yet, and while
an earlier page within three slots whose leaf line agrees with its own in the
low six bits leads a lookup that has not yet left the pick stage. So it does not
matter which guest line is answered first. Whether a page given its slot after
the lookup became ready shares it is free (interface, Concurrent cases, two
pages on one line). Each slot compares its whole leaf line only with the one
line in the pick stage, and only the low line bits with its neighbours, so no
slot reads the whole page of another.

The walker has four response ports, one per kind on each side, so a guest line
and a host leaf line that arrive together never compete. A retry response puts
its lookup back in the queue.

The merge stage takes the oldest slot's page each cycle. The run-extend loop
compares the page's start address with the open run's end address and either
extends the run or sends it and opens a new one, in one cycle. The end address
is kept in its own register so that the loop is an equality compare and a
select.

The VF table holds 32 entries in flops (enable, leaf table base, leaf table
size). It sits with the other registers and the invalidation control, which the
ring station reaches over the register bus.

Bank
----

A bank caches the lines whose line address has bits [1:0] equal to its number.
Each kind (guest line, host leaf) is 2-way set associative with 32 sets. Four
32x46 SRAMs hold the tags, one per way and kind, and two 64x256 SRAMs hold the
data, one per kind, addressed by set and way. Valid and LRU bits are flops, so
that an invalidation clears a whole cache in one cycle.

A lookup enters the bank through a two-entry input buffer on the free clock, a
head register and a skid register behind it. ``lk_ready`` is the skid
register's empty bit, a register output that stays high while the pipeline
takes a lookup at every edge.

The lookup pipeline takes the buffer's head and has two SRAM stages. In stage T
both tag SRAMs of the requested kind are read. In stage D the tags are
compared, the hit way is selected and the data SRAM is read. The line then
enters a three-entry response FIFO, whose output register is the bank's
response register. The pipeline takes the head only while a register that
counts free FIFO entries against the lookups in T and D allows it, so a stalled
response never has to reach the walker within a cycle.

A lookup's credit is held from the edge that lets the pipeline take it until
its response leaves the FIFO, four edges in all, so a bank takes at most three
lookups in four cycles even with ``rsp_ready`` always high. Back-to-back hits to
one bank were measured at 0.77 lookups per cycle on a short run and at 0.75 over
1,000 cycles. The workload needs about 1.25 lookups per page, spread over four
banks, so this rate carries one page per cycle. A fourth FIFO entry would give
one lookup per cycle per bank.

The data SRAM address takes its way from the way-1 tag compare alone, so
neither the valid flops nor the MSHR match sit on the bank's tightest path.
This is safe because a set never holds one tag in both ways. An install goes to
an invalid way first, and when both ways are invalid it writes way 0 and clears
way 1's tag word in the same cycle.

A miss allocates or joins one of eight MSHRs, each with four waiter entries, and
sends a miss request to the AXI port. A miss that can neither join nor allocate
gets a retry response, so hits never wait for an MSHR. Each MSHR keeps its fill
data until its last waiter is answered, because the fill bus cannot be stalled
and a second fill can arrive while the first waits. This costs 8 x 256 flops per
bank, which the first size estimate did not include.

Top
---

The request crossbar has one 2:1 round-robin arbiter per bank, between the
walker's guest-line and host-leaf lookups on that bank's side. The response
crossbar has one 2:1 round-robin arbiter and 256-bit mux per walker response
port, between the two banks of its side. Every partition port is registered on
the partition side. Each response arbiter keeps a second copy of its priority
state for the tag, retry and error select, so that this select has a grant of
its own and can be placed by the walker's pins. The copy is proved equal to the
first in every cycle (project checks, response arbiter state copy).

Each of the walker's four lookup ports has a one-entry hold register in the top.
The walker's lookup ready is the register's empty bit, so it does not depend on
the same cycle's valids and arbitration. A lookup that its bank takes at once
passes the register by, so the hit path gains no edge. One that its bank does
not take waits in the register and is offered again from it, and the walker
waits while the register is full. The routed top missed setup by 14.8 ps on the
former path from a walker lookup valid through the arbiter to the walker's
ready (runs: Top level from placement to GDS).

The AXI port arbitrates the four banks' miss requests and the walker's
descriptor reads and issues single-beat reads. Each requester's accepted miss
waits in a register of its own ahead of the AR queue, so ``miss_ready`` and
``dmiss_ready`` never depend on ``m_axi_arready``. The AR queue holds two
issued reads, and a read is issued into it whenever an entry is free, so
``m_axi_arready`` reaches only the D pins of the queue's valid and head flops
and no register's load enable or clock gate. With a single AR register that
loaded on ``m_axi_arready``, the routed top missed setup by 19.5 ps from that
input into the register's clock gates (runs: Closure pass, fourth pass). They are combinational from the requester's miss
valid and slot and from the port's own flops, and a miss is refused while its
ARID has a read outstanding. Each R beat goes straight into a register, the
orphan and outstanding-read logic works from that register, and a second
register drives the fill bus to all five requesters, which always accept it.
The fill bus therefore leaves the top one cycle after the beat is captured. The
south banks (2 and 3) take it from one more register, because the bus from the
AXI port in the north to bank 2 needed 598 ps of the top's 245 ps share in the
flat timing of the first routed top. Banks cache disjoint lines and each frees
its MSHR only after its own fill, so the banks' fills need not stay in step.

Counted from the edge at which the port takes a bank's miss request to the edge
at which the bank's input register captures the fill, the read latency seen by
a bank is the fabric's latency (AR handshake to R handshake) plus 3 cycles for
banks 0 and 1 and plus 4 cycles for banks 2 and 3, with ``m_axi_arready`` high.

The ring station forwards ring flits, takes the accesses addressed to this
block (``STATION_ID``, a parameter of ``mtt``, default 8'h2A) and passes them to
the core domain by a request and acknowledge handshake. Its core side, about 90
flops, runs on the free ``clk``, because an access can arrive at any time.


Pipeline and latency
====================

A single-page request that hits in all three caches, without contention,
counted in ``clk`` edges from the edge of the work request handshake:

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Unit
     - Step
   * - 0
     - walker
     - request register
   * - 1
     - walker
     - descriptor SRAM read
   * - 2
     - walker
     - key, VF, bounds and rights check
   * - 3
     - walker
     - slot allocation, guest line address
   * - 4
     - walker
     - guest lookup register
   * - 5
     - bank
     - input buffer head register
   * - 6
     - bank
     - tag SRAMs read (stage T)
   * - 7
     - bank
     - compare, way select, data SRAM read (stage D)
   * - 8
     - bank
     - response register (FIFO bypassed when empty)
   * - 9
     - walker
     - response register
   * - 10
     - walker
     - host leaf line address
   * - 11
     - walker
     - host lookup register
   * - 12 to 15
     - bank
     - input buffer, stage T, stage D, response register
   * - 16
     - walker
     - response register
   * - 17
     - walker
     - merge (run-extend loop)
   * - 18
     - walker
     - run register, ``run_valid`` high

The limit is 21 edges. A register added in the lookup or response path costs
two of them, because every page passes the banks twice. The bench measures 21
edges (``+test=latency``), three more than the table, so the hit path has no
edge left for another register.

Slots needed for one page per cycle
-----------------------------------

On a hit a page holds its slot from allocation (edge 3) until the merge (edge
15), about 13 cycles. One page per cycle therefore needs 13 slots in flight. We
allow three more for a lost arbitration or a response waiting in a bank FIFO, so
16 slots sustain one page per cycle. The smallest setting, ``WALK_CONTEXTS`` = 8,
gives 32 slots, so hit throughput is the same for every setting from 8 to 20.
The target is at least 0.95 pages merged per cycle on multi-page requests whose
guest pages need one host lookup each.

Misses are where the slot count matters. A miss adds the bank's read latency
(L + 3, where L is the fabric's read latency in cycles) and about six cycles of
miss request and fill handling to its lookup. A page that misses in both caches
therefore holds its slot for about 13 + 2(L + 9) = 31 + 2L cycles, and a stream
of such pages runs at about 4 x ``WALK_CONTEXTS`` / (31 + 2L) pages per cycle. The banks bound it again at 32 lines outstanding (four banks of
eight MSHRs).

``WALK_CONTEXTS`` is 8, the value in 8 to 20 that brings the total nearest
118,000 placed cells (about 128,600 at 8 and 146,000 at 16, from the first
synthesis). The workload gives the same throughput at 8, 16 and 20 contexts
(0.992, 0.992 and 0.993 pages per cycle, ``make bench-contexts``), and the miss
tolerance is half the plan's.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 22 28

   * - Macro
     - Size (um)
     - Count
     - Where
     - Use
   * - fakeram7_64x256
     - 33.25 x 46.80
     - 8
     - 2 per bank
     - guest-line data, host-leaf data
   * - fakeram_32x46
     - 6.08 x 11.20
     - 16
     - 4 per bank
     - tags, one per way and kind (40-bit tag, a valid copy, 5 spare bits)
   * - fakeram_256x128
     - 16.72 x 84.00
     - 1
     - walker
     - region descriptor cache

All three are single-port kit macros with only a typical Liberty view. We time
them with a 10% derate, and every figure in this document that rests on their
timing or power is marked as an estimate. Each macro sits behind an RTL wrapper.
The kit has no simulation model of the 64x256, so we keep our own.

A read returns data after the clock edge at which the macro is enabled without
write. A write replaces the whole word.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 25 20 40

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk``
     - 0.909 ns (func), 10 ns (shift)
     - ``clk`` port, south edge
     - everything except the ring side of the ring station
   * - ``ring_clk``
     - 10 ns
     - ``ring_clk`` port, south edge
     - ring side of the ring station

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is 1 and both
clocks run at 100 MHz. The two clocks are asynchronous.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous to both clocks.
Each is synchronized by two flops in its own domain. The top registers the
synchronized core reset once per partition, and each partition registers it
once more and uses that register as its synchronous reset. Every partition
therefore leaves reset in the same cycle. The top's own logic takes the core
reset from registers of the same stage, one for each side's crossbar and one for
the AXI port, each placed near its loads, so all of it leaves reset in that cycle
too. ``m_axi_aresetn`` is the memory
fabric's reset. It is synchronous to ``clk``, is registered once in the AXI port
and resets only the port's handshake and outstanding-read state. It is asserted
only together with ``rst_n``.

Functional flops have a synchronous reset or none, so every one of them can
become a scan flop. Each port's valid or ready is gated by the same registered
reset that resets the logic behind it, so no port takes a transfer while that
logic is in reset and no port output changes between clock edges. Each coarse
clock enable includes reset, so that gated logic sees clock edges while in
reset.

A reset of one domain alone does the following.

- ``rst_n`` alone clears the descriptor cache, the bank caches and MSHRs, the
  slots, the VF table and the registers. Requests in flight are dropped without
  descriptors. The AXI port keeps running: a read waiting for ``ARREADY`` is still
  issued, beats of reads issued before the reset are taken and discarded, and no
  ID is reused while such a read is outstanding. The ring station keeps
  forwarding flits and answers accesses to this block with status "core in
  reset".
- ``ring_rst_n`` alone resets the ring side of the station. Flits arriving
  during the reset are dropped and ``ring_out_valid`` stays low. A pending
  access is dropped without a reply and may or may not have taken effect. Core
  traffic runs on undisturbed. The handshake into the core domain recovers from
  a reset of either side with no spurious or lost access.
- ``m_axi_aresetn`` comes only with ``rst_n``. The port then also clears its AR
  register and its outstanding and orphan state, and holds ``m_axi_arvalid``
  and ``m_axi_rready`` low. Nothing issued before the reset is expected back.

The outcome at each port, and of both orders of core and ring reset, is given in
the Tongariro-MTT interface, section Resets.

Clock domain crossings
----------------------

The ring station's request and acknowledge handshake crosses through a
two-flop synchronizer in each direction, and the access fields are held stable
while the request is high. The core's in-reset state is synchronized into the
ring domain. Crossings are constrained by ``set_max_delay -ignore_clock_latency``
of one core period (0.909 ns) with hold cut, and the reset inputs get the same
bound to their first synchronizer flop.

After a core reset the core side starts an access only once it has seen the
request low. A request still high from before the reset is acknowledged with
status 1 and not performed, in case the ring side missed a short core reset.
The recovery from either reset relies on the reset length and ``clk`` period
given in the Tongariro-MTT interface, section Resets.


Floorplan
=========

The die is 301 x 214 um (1.41:1, wider than tall). The banks sit in a 2 x 2
grid, and a vertical spine between the bank columns holds the walker, with the
top's AXI region above it and the ring region below it. Channels between
partitions are 12 um. Coordinates below are in um from the lower left corner.

::

                x=2          93  105           196  208          299
                                  north: m_axi_*
         y=212  +------------+   +-------------+   +------------+
                | u_bank0 R0 |   | AXI region  |   | u_bank1 MY |
                |            |   +-------------+   |            |
                |            |   |             |   |            |
         y=113  +------------+   |  u_walker   |   +------------+
   wr_*, run_* ->                |             |
         y=101  +------------+   |             |   +------------+
                | u_bank2 MX |   |             |   | u_bank3    |
                |            |   +-------------+   | R180       |
                |            |   | ring region |   |            |
         y=2    +------------+   +-------------+   +------------+
                     south: ring_*, clk, ring_clk, rst_n, ring_rst_n, scan_*

Across, the die is two 2 um edge margins, two 91 um bank columns, two 12 um
channels and the 91 um spine. Up, it is the margins, two 99 um banks and one
12 um channel. The spine is 44 + 126 + 44 um. The walker spans y 44 to 170, and
the AXI region (y 170 to 214) and ring region (y 0 to 44) reach the die edge.

The reasons for this arrangement:

- Partitions own M1 to M6, and over a partition the top has only M7, which is
  vertical. Long top wires therefore run north and south, and east-west top
  wires cross only one 12 um channel.
- All of a bank's pins are on its inner edge, facing the spine. Fill and miss
  pins are at the outer end of that edge, near the AXI or ring region. Lookup
  and response pins are at the inner end, near the die's mid-height, where the
  walker's side ports are. One abstract serves all four banks through R0, MY,
  MX and R180.
- The fill bus leaves the AXI region sideways into banks 0 and 1 and runs south
  on M7 over the walker to the ring region, which feeds banks 2 and 3. Misses of
  banks 2 and 3 return the same way.
- Work requests and run descriptors enter at the west edge in the mouth of the
  west horizontal channel (y 101 to 113) and reach the walker's west edge
  through it. Their 228 pins are placed at one-track spacing on M4 and M6.
- The AXI port's 341 pins are on the north edge over the spine, and the ring,
  clock, reset and scan pins on the south edge over the spine.

Inside a bank the two 64x256 SRAMs are stacked at the outer edge (93.6 um of the
99 um height) with their pins facing the logic, and the tag SRAMs sit between
the data SRAMs and the lookup pins. In the walker the 256x128 stands upright
next to the front end.

Track budgets
-------------

Tracks are the cut length over the layer pitch (M3 36 nm, M4 and M5 48 nm, M6
and M7 64 nm), before power. Use is signals over tracks.

.. list-table::
   :header-rows: 1
   :widths: 26 34 22 18

   * - Cut
     - Signals
     - Tracks
     - Use
   * - West channel at mid-height, 12 um
     - about 380: one bank's response bus (268) and the guest and host lookups
       (2 x 56)
     - M3 333, M5 250, M7 187
     - 49%
   * - West horizontal channel mouth, 12 um
     - 228: ``wr_*`` (130) and ``run_*`` (98)
     - M4 250, M6 187
     - 52%
   * - M7 over the walker, 91 um
     - about 400: fill bus (264), misses of banks 2 and 3 (2 x 52), clock
       trunk, resets, scan
     - M7 1,421
     - 28%
   * - Bank inner edge, 99 um
     - about 660 pins
     - M4 2,062, M6 1,546
     - 18%
   * - Walker west edge, 126 um
     - about 880 pins
     - M4 2,625, M6 1,968
     - 19%

At two-track spacing the mouth holds only 125 + 93 = 218 pins, so the 228 work
request and run descriptor pins use every track. The west channel is the
tightest cut inside the die. The east side is its mirror.

Outline sizing
--------------

Utilization is standard-cell area (taps included, fill excluded) over core area
less macro area. The target is 46% in both partitions at the final database.
We size each partition from its own flops, macros and growth. Scan flops are
SDFHx1 (0.3645 um2), and we assume 0.09 um2 for the average other cell after
repair.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Bank
     - Walker (16 contexts)
     - Source
   * - Outline
     - 91 x 99 = 9,009 um2
     - 91 x 126 = 11,466 um2
     - floorplan
   * - Macro area
     - 3,385 um2
     - 1,404 um2
     - kit LEF
   * - Area for cells
     - 5,624 um2
     - 10,061 um2
     -
   * - Cell area at 46%
     - 2,587 um2
     - 4,628 um2
     -
   * - Flops
     - about 4,150
     - about 10,300
     - table below
   * - Flop area
     - 1,513 um2
     - 3,754 um2
     -
   * - Other cells
     - 19,900 x 0.09 = 1,791 um2
     - 7,700 x 0.09 = 693 um2
     -
   * - Estimated utilization
     - 59%
     - 44%
     - estimate

Each 0.01 um2 of average cell area moves the bank by about 3.5 points. One walk
context is about 340 flops and 700 other cells (about 190 um2), so each step of
``WALK_CONTEXTS`` moves the walker by about 1.9 points. The walker's estimate
leaves it with fewer non-flop cells than we expect from its slot write selects
and issue look-ahead. If the first synthesis counts more, ``WALK_CONTEXTS`` comes
down from 16 before the outline grows.

The bank keeps one line per MSHR (section Bank). That is 2,048 flops (about
750 um2) beyond the first estimate and about 2,000 cells above the bank's plan
of 22,000, and it puts the bank at about 59% in its present outline. The bank
outline is set again from the first synthesis count.

The outlines were set again from the first synthesis for about 40% at
placement, which leaves room for the clock tree and hold repair. The bank is
91.044 x 109.62 um and placed at 39.6%; the walker at 8 contexts is
113.4 x 175.23 um and placed at 42.0%. The die follows at 319.488 x 231.24 um
(1.38:1), with 12 um channels and the AXI and ring regions 28 um tall. These
figures are from placed databases; the final utilization is not measured yet.

Flop estimates
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Level
     - Group
     - Flops
   * - walker
     - page slots, 64 x 85 bits
     - 5,440
   * - walker
     - VF table, 32 x (1 + 40 + 32)
     - 2,336
   * - walker
     - response input registers, 4 x 266
     - 1,064
   * - walker
     - request register, descriptor check and splitter
     - 560
   * - walker
     - fill input register
     - 264
   * - walker
     - lookup output registers, 4 x 55
     - 220
   * - walker
     - merge and run register
     - 250
   * - walker
     - registers, register bus, invalidation, descriptor miss
     - 200
   * - bank
     - MSHRs, 8 x (line, kind, state, four 7-bit waiter tags)
     - 650
   * - bank
     - MSHR fill data, 8 x 256
     - 2,048
   * - bank
     - response FIFO, 3 x 266
     - 800
   * - bank
     - fill input register
     - 264
   * - bank
     - stages T and D
     - 110
   * - bank
     - valid and LRU flops, 2 x 32 x (2 + 1)
     - 192
   * - bank
     - miss register and control
     - 80
   * - top
     - AXI port (five miss registers, two AR queue entries, 40 outstanding and 40
       orphan bits, R register, fill register)
     - 780
   * - top
     - ring station, both sides (about 90 on the core side)
     - 260
   * - top
     - reset synchronizers and registers, arbiter state
     - 20

This gives about 10,300 flops in the walker, 4,150 in each bank and 1,060 in the
top, about 28,000 in all. The first synthesis counted 4,141 flops in a bank,
8,383 in the walker at 8 contexts and 1,034 in the top, about 26,000 in all.


Timing budgets
==============

Partition ports are registered on the partition side, so a boundary path runs
from a register in one partition through the top to a register in another. The
period is shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Share
     - Of 909 ps
     - Use
   * - 35%
     - 318 ps
     - each partition's side of the path, launching or capturing, its own
       30 ps uncertainty included
   * - 27%
     - 245 ps
     - the top's arbiters, muxes and wires
   * - 3%
     - 27 ps
     - OCV on the top's clock branches and the spread of partition pin
       arrivals
   * - 65%
     - 591 ps
     - input and output delay in each partition's SDC (100% less its own 35%)

Two partition sides, the top and the reserve add up to the whole period. The
flat timing script checks each path's sum across the hierarchy. Paths through
the top to a bank ready input (the response arbiter's grant) pass two partitions and
the top once, like any other boundary path. The walker's lookup readies come
from the top's hold registers, and ``miss_ready`` and ``dmiss_ready`` from the
AXI port's flops.

The bank's tag SRAMs and coarse clock gate are clocked at the early end of the
window, so no input port may reach them directly. The lookup input is
therefore captured by the input buffer on the free clock, like every other
input.

The top's ports follow the specification's input and output delays, counted
from the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Ports
     - Outside
     - Inside
     - Path inside
   * - ``wr_*``
     - 320 ps
     - 559 ps
     - west pins to the walker's input register, ``wr_ready`` back
   * - ``run_*``
     - 365 ps
     - 514 ps
     - walker run register to west pins, ``run_ready`` in
   * - ``m_axi_*``
     - 500 ps
     - 379 ps
     - AXI region registers to north pins
   * - ``ring_in_*``, ``ring_out_*``
     - 4 ns
     - 5.97 ns
     - ring region registers to south pins, at 10 ns

Inside is the period less the outside delay and 30 ps uncertainty. Top I/O
registers sit in the spine regions or in the walker next to the pins.

Known tight paths, from the typical-only SRAM views with derate (estimates):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Budget
   * - Bank tag SRAM output, 41-bit compare of way 1 (tag and valid copy), data
       SRAM address
     - 909 - 30 - 240 (SRAM clock to output) - 55 (setup) = 584 ps
   * - Walker descriptor SRAM output, key, VF, bounds and rights check, register
     - 909 - 30 - 240 - 20 = 619 ps
   * - Run-extend loop, 52-bit equality compare, select, run length add
     - about 810 ps register to register

The descriptor check is planned as compares only. The end of the request
(``va + len``) is computed in the request register stage, so no adder follows the
SRAM output.


Clock tree
==========

Insertion delay must stay within 590 ps and skew within 100 ps over every
register, measured flat. Every register, the top's own included, has one flat
target arrival of about 500 ps, and arrivals fall between 450 and 550 ps. That
leaves 40 ps of insertion margin.

Inside a partition skew is at most 40 ps, which leaves 60 ps for the spread of
pin arrivals and the top's register groups. Each partition's clock pin arrival
is set to the target less the partition's measured internal mean. A bank at a
230 ps mean gets its pin at 270 ps and a walker at 290 ps gets its pin at 210
ps. The top's own register groups are delayed to the target after their coarse
gates. The flat timing script checks every arrival against the target.

The SRAM clock pins sit at the early end of the window, to absorb the macros'
50 ps hold rather than add five hold buffers on each of a bank's 740 SRAM
inputs. Paths into the SRAMs lose up to the partition's 40 ps of skew for it.
In the walker the descriptor SRAM's clock pin has a leaf buffer of its own: on
a shared leaf it was clocked 39 ps after the register that captures its read
data (runs: Closure pass, fourth pass).

The tree starts at ``clk`` on the south edge at the centre of the spine, runs
north up the spine and branches to the banks' clock pins at the middle of their
inner edges and to the walker's south edge. The ``ring_clk`` tree stays in the
ring region.

Clock gating
------------

Each partition has one coarse clock gate at the root of its tree, and the top
has one per crossbar half and one for the AXI region, eight in all. Registers
that capture a partition's inputs stay on the free clock behind leaf gates and
raise the coarse enable one cycle before work reaches the gated logic. Synthesis
adds leaf gates on every register group with an enable. Every clock gate takes
``scan_en`` on its test enable.

A leaf gate is clocked about 75 ps ahead of the registers that it feeds and
needs about 50 ps of setup on its enable, so an input that reaches a leaf gate's
enable has about 120 ps less than one that reaches a register's data pin. Where
an input port decides a register group's enable, the rest of the enable is
kept in a register of its own and the input meets one gate before the leaf
gates: the walker's input buffer loads on ``wr_valid`` and a per-entry load
flag, the bank's fill register loads on every ``fill_valid`` (the bank's ID
compare only sets ``fill_q_valid``), and a walker output queue's port register
loads whenever its head is free. The closure pass's reports gave the reason
(runs: Closure pass, second pass). The same holds for the walker's fill
register, which loads on every fill on the bus, and its response ports' held
fields, which load whenever the port is ready; the per-entry load flags are
formed for either value of the cycle's push and selected by it last (runs:
Closure pass, fourth pass). The input entries load whenever their load flag is
set, since the entry it names is free, so ``wr_valid`` reaches no clock gate
enable (setup -10.0 ps at those gates in the walker's sign-off; runs: Closure
pass, fifth pass; not yet built). The top's AXI port issues reads into a
two-entry AR queue, so ``m_axi_arready`` reaches only D pins (runs: Closure
pass, fifth pass).

Leaf gating alone does not meet the idle target, because the tree above the
leaf gates and their clock pins keep switching. Idle power is measured with all
coarse gates closed.


Power
=====

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Idle budget, share of full-load standard-cell power
     - Budget
   * - clock trunk to the eight coarse gates, synchronizers, reset registers,
       station core side
     - 3%
   * - leaf gate clock pins of the free-clock input registers
     - 2%
   * - leakage
     - 10%
   * - total (the specification's limit)
     - 15%

Leakage is held by the Vt mix. LVT is the base flavour for flops and clock
cells. SLVT is used only by timing repair and on at most 32% of cells, and RVT
recovers leakage where slack allows.

Power grid and IR drop
----------------------

Partitions have M1 and M2 rails, M5 and M6 straps and supply pins on M6. The top
adds M7 straps over the partitions to reach those pins, and M8 and M9 carry
power across the die. The top is fed at bump positions on a 50 um grid per rail
over M9, at points along the straps under each bump's pad.

The drops of the two levels add, so the 3% static limit per rail is shared. The
routed levels measured the top at 1.090% and 1.728% through a bank (runs: Top
level from placement to GDS), so the top's share is 2.0% and a partition's 1.0%
(2.5% and 0.5% before those runs).

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Grid
     - Share
     - Expected drop
   * - top (M7 to M9, bumps)
     - 2.0%
     - 1.7 to 2.0% at 1.0 to 1.2 W/mm2 (estimate)
   * - partition (M1 to M6)
     - 1.0%
     - about 0.2% (estimate)

At 1.0 to 1.2 W/mm2 the die draws 64 to 77 mW. The SRAMs are taken at 2.0 mW per
64x256, 0.5 mW per 32x46 and 2.5 mW for the 256x128, which is 6 mW per bank,
2.5 mW in the walker and 26.5 mW in all. These SRAM figures rest on the
typical-only views and are estimates.


Scan
====

After synthesis an odb script turns every functional flop into SDFHx1. The
kit's scan flop has only QN, so chains invert. Chains are stitched by location
and never cross a clock domain.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Level
     - Chains
     - Top ports
     - Flops per chain (estimate)
   * - each bank
     - 4
     - bank 0 [3:0] to bank 3 [15:12]
     - about 1,040
   * - walker
     - 8
     - [23:16]
     - about 1,290
   * - top, ``clk``
     - 1
     - [24]
     - about 890
   * - top, ``ring_clk``
     - 1
     - [25]
     - about 180

We aim for no chain longer than about 1,200 flops. At 8 contexts the walker's
8,383 flops give chains of about 1,050, and a bank's 4,195 scan flops give four
chains of about 1,050. Reset synchronizer flops stay out of the
chains.


Design rules
============

These rules close the hazards listed in the Tongariro-MTT design review. The
outcomes they give at the ports are in the Tongariro-MTT interface, section
Concurrent cases.

- A fill never writes a set that a lookup in T or D is reading, because that
  lookup would read another line's data in D. When fill data arrives the bank
  stops taking lookups from its input buffer and waits until every lookup
  already taken has left D and written its response or reached an MSHR. It
  then writes data and tag, answers its waiters one per cycle and only then
  frees the MSHR and takes lookups again. Holding new lookups also bounds the
  fill's wait, which retried lookups could otherwise push back forever.
- Error and stale fills hold new lookups and wait in the same way, although
  they install nothing, because their answers need the response FIFO's single
  write port.
- The pipeline's ready is registered, so one lookup can still be taken in the
  cycle after a fill arrives, and the fill waits for that lookup too. The edges
  are given in the Tongariro-MTT interface, section mtt_bank.
- Each MSHR keeps its fill data until its waiters are answered, because the
  fill bus cannot be stalled and another fill can arrive while one is held. In
  the pipeline model (two MSHRs of two waiters) an MSHR is freed at the latest
  nine edges after it takes its fill, not counting edges at which the FIFO is
  full and ``rsp_ready`` is low (Bank protocol and pipeline models, section
  Bound on the fill wait). At full size the same steps give about 50 cycles
  (estimate).
- An MSHR stays busy until its last waiter is answered, so a lookup that misses
  on a line whose fill is pending always finds it. A lookup that joins in D at
  the edge its line's fill arrives is kept, because the fill's capture leaves
  the waiter list alone.
- A miss that can neither join nor allocate an MSHR gets a retry, and the walker
  re-queues the lookup. A miss on a line whose MSHR has no free waiter entry is
  retried even when another MSHR is free, because a second MSHR for the line
  could install it in two ways. Hits never wait for an MSHR.
- An error fill answers its waiters with an error and installs nothing. A
  descriptor fill with an error ends its request with status 5 and no replay.
- A descriptor fill writes the missing request's key index into the entry and
  clears the entry's valid field when the fetched descriptor is invalid or
  carries another key. The replay then always hits and shows a key fault where
  one is due, rather than fetching again.
- An invalidation clears the named valid flops in one cycle, marks busy MSHRs of
  that kind stale and marks the walker's outstanding descriptor read stale. A
  stale bank fill answers only the lookups already waiting and installs
  nothing. Stale descriptor data is discarded and the request reads again.
- An MSHR whose fill has arrived but is not yet written is marked stale too,
  and the stale test is made at the write. A write at the invalidation's edge
  installs nothing, because the clear wins over the set on the valid flops. An
  MSHR allocated at that edge is not stale, because its read leaves after it. A
  stale MSHR keeps its ARID until its own fill returns.
- Stage D compares against the valid flops, never the valid copy in the tag
  SRAM, so a lookup whose tags are read at the invalidation's edge misses.
- After an invalidation ``wr_ready`` stays low until every accepted request has
  had its last descriptor taken and no stale fill or descriptor read is
  outstanding. Only then is the register write acknowledged, so no slot or open
  run still holds an old translation.
- The AXI port's handshake and outstanding-read state are on
  ``m_axi_aresetn``, not ``rst_n``, so a core reset never drops ``ARVALID``
  before ``ARREADY``. After a core reset the port discards beats of earlier reads
  and never reuses an ID that still has one outstanding.
- Every output valid is low in the first cycle of a reset and throughout it. The
  walker's valids and acknowledges are registers cleared together with its reset
  register, so no reset logic sits between a register and the port. Each coarse
  clock enable includes reset.
- The ring master keeps one access outstanding on the whole ring. A request
  for this station that arrives while the station holds an access gets status
  2 (busy), and otherwise one that arrives while the core is in reset gets
  status 1. Either reply goes out at once, in the ring slot the request frees.
  The one-entry buffer holds only the reply of the access being performed,
  which waits behind forwarded flits.
- Response port readies are registered, and ``lk_ready`` is the bank input
  buffer's skid-empty bit, so no ready output of a partition depends
  combinationally on its inputs.


ECO readiness
=============

Two changes come after netlist freeze. The floorplan, macros, pins, clock tree
and power grid stay frozen, and each ECO may add or move at most 300 instances.
New flops join nearby leaf clock nets and the nearest scan chain. Spare cells
(SDFHx1, NAND2, NOR2, AOI22, MUX2 and inverters) are placed after global
placement in the top near the arbiters and in the walker near the merge stage
and the register decode.

Crossbar arbitration
--------------------

At each bank a host-leaf lookup wins over a guest-line lookup, and a guest-line
lookup waits at most four cycles. Each bank's arbiter is its own module
(``mtt_req_arbiter``) in the base, so the ECO replaces four small arbiters: a
wait count and the priority select in each (3 flops and 15 cells), and the
grant and ready terms on each side.

Write protection
----------------

An RDMA write whose host leaf entry has W clear ends with status 6 on its fault
descriptor and sets a sticky fault bit with the VF number, readable on the ring
(FAULT, bit 0 the fault and bits 12:8 the VF, written with 1 to clear, the first
fault kept until it is cleared, cleared by a core reset). The ECO lives in the
walker, and the top does not change.

To keep the ECO small the base is arranged around the point where the host
leaf's W bit arrives. Each host response lane forms the slot's 3-bit status code
itself (0, 4 for a page fault, and 7 or 5 for a bus error: 7 where the selected
entry reads as valid; the merge stage's page register turns 7 into 5), and the
slot takes status and page whole from the lane. Bit 1 of the code is the bus
error and the entry's validity together, so that it is a net of its own beside
bit 0 (the bus error). The lanes select their entry with a one-hot select over valid and page
bits, which the W bit can share. The ECO's taps (the lanes' select, fault and
status, the merge's page take, and the register decode's fault and read data)
are kept as named nets. The base change adds no flops, and its cell count is
within the noise of resynthesis (flow synthesis 52,109 before, 52,410 after).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the ECO
     - Cells
     - Flops
   * - W hold per entry in the host port, W select and lane status code 6
     - 40
     - 8
   * - write flag beside each request record and its read
     - 16
     - 24
   * - merge stage: status 6 kept for writes only, fault pulse
     - 11
     - 2
   * - VF select at the head slot
     - 95
     - 5
   * - FAULT register and its read
     - 24
     - 6
   * - total
     - 186
     - 45

The 231 instances are counted by synthesizing the ECO's logic on its own, wired
to the base nets it taps, with the flow's ASAP7 script (``make eco-count``
builds the patched copy, runs: Closure pass). A synthesis of the whole patched
walker recomputes logic behind the taps and counts far more (a local cone of
1,221 cells), so it gives no usable count. ECO 1 adds 12 flops, a clock gate and
about 75 cells. Both stay under 300, ECO 2 with about 70 instances of room for
its buffers, which is close. The VF select (95) is the largest part, and no base
function can carry the VF to the merge stage: the request records would need
120 more flops for it.

The first trial of the ECO stage on a routed walker (Closure pass, ninth pass) added
318 instances, not 231. Synthesis of the base merged each lane's status bits 1 and 0
into its bus error net, so every slot shared their logic, and write protection, which
sets bit 1 alone, needed at least one new cell in each of the 32 slots. The base now
takes the entry's validity into bit 1 (Closure pass, tenth pass). The ECO stage's
patch writer, run on the synthesized walker netlists of the base and of the patched
RTL (not on a routed database), adds 343 instances to the old base (297 logic cells,
45 flops, a clock gate) and 308 to the new one (262 logic cells): the slots' inputs move onto
eight new lane nets, and no slot takes a new cell. The logic it copies is the VF select (105 cells), the W select and lane codes
(77), the merge stage's page status and write flag read (40), and the FAULT register
and its read (25). Keeping the lanes' selected code as a named net as well (a
further trial) raised the count to 325, and was not kept. On the tenth pass's routed
walker the ECO stage added 282 instances from the patch writer (236 logic cells once
mapped again, 45 flops, a clock gate) and 27 from its own repair of the new logic (21
of them delay cells), 309 in all (Closure pass, tenth pass). ECO 2 therefore still
does not fit in 300, and setup after its route misses by 128.3 ps. Both stay open.

The patch was reworked in the twelfth pass. A valid host entry with W clear now takes
slot code 2, which sets bit 1 alone, and a bounds fault enters its slot as code 6, which
the merge stage maps back. The fault is recorded when its page leaves the slot, so the VF
needs no register of its own beside the page, and the FAULT clear takes the register
decode's write strobe. Counted with the stage's patch writer against the netlist of the
tenth pass's routed walker (not run in the stage), ECO 2 adds 268 instances (227 logic
cells, 40 flops, a clock gate), 270 against the synthesized base. The VF select is still
95 cells. A further base change (``eco/base_r4b.patch``, not applied) keeps the raw slot
code in the merge stage's page register and maps the bus error on the fault descriptor's
status instead, adding no cells to the base. ECO 2 then counts 229 against the
synthesized base, but the patch writer's clock check rejects 40 splitter registers on
that base, whose synthesized clock gate enable keeps a redundant input (Closure pass,
twelfth pass).


Verification
============

This specification and a Python reference model come before the RTL. The
bank's miss, fill, retry and invalidation protocol and the bank pipeline are
model-checked with Murphi (``make model``, outside CI). Both models pass at a
reduced size, and the rules they needed are among the design rules above (Bank
protocol and pipeline models, sections Results and Decisions for the
specification). The self-checking top-level testbench was written from the
Tongariro-MTT interface, apart from the RTL. It has an AXI memory model with
random latency and a ring master, and it checks every descriptor against the
reference model. The runs below are signoff's bench, which reads only the top's
ports.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Checks
   * - ``+test=workload``
     - sustained multi-page hits, prints ``FIGURE pages_per_cycle`` (at least
       0.95), ends with an idle window for idle power
   * - ``+test=latency``
     - single-page hit, prints ``FIGURE hit_latency_cycles`` (at most 21)
   * - ``+test=random_hits``
     - single-page hits at random addresses, prints its rate, then one-page
       hits whose guest lines all lie in bank 0, which must run at 0.55 pages
       per cycle or more (``FIGURE single_bank_pages_per_cycle``)
   * - ``+test=misses``
     - misses, ordering and random ``run_ready`` back-pressure
   * - ``+test=faults``
     - status codes 1 to 5, invalid and foreign descriptors, SLVERR and DECERR on
       each fill kind followed by a good access
   * - ``+test=invalidate``
     - invalidation with fills outstanding, new data afterwards
   * - ``+test=inval_drain``
     - invalidation with requests in flight and a descriptor read outstanding
   * - ``+test=retry_storm``
     - 64 one-page requests whose guest lines share bank 0 set 0, then the
       walker's pick order and the MSHR numbering (the ARID slot of each
       leaf line of a four-page request), the order of bank 1's request
       arbiter after a transfer of each kind and idle cycles, and a hit while
       every MSHR of its bank is busy
   * - ``+test=core_reset``
     - core reset in mid-traffic with reads outstanding, access in the first
       cycle after it
   * - ``+test=ring_reset``
     - ring reset in mid-access, access in the first cycle after it
   * - ``+test=idle_reset``
     - core reset at idle, then a request that must miss
   * - ``+test=ring_pipelined``
     - a second ring access while one is pending, replies meeting forwarded
       flits

Three more runs judge what the partitions' ports show and the top's ports hide
(``make bench-ports``, in CI). They are built with the partition port monitor
of ``tb/ports``, which reads the walker's and the banks' ports and so stands
outside signoff's bench. In these runs, as in every run of that build, the
monitor checks that no valid or ready output of a partition is high while its
registered reset is set.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Checks
   * - ``+test=reset_outputs``
     - core resets against an INVALIDATE write that reaches the walker one
       edge before its reset or at that edge, each followed by a request
   * - ``+test=host_share``
     - warm eight-page reads whose guest pages start at each position in a
       leaf line, one host-leaf lookup per leaf line
       (``FIGURE host_lookups_g100`` to ``g103``)
   * - ``+test=host_share_late``
     - the same eight-page reads with the guest line of pages 4 to 7 cached
       and that of pages 0 to 3 not, so that the second guest line is
       answered first (the run fails if it is not), one host-leaf lookup per
       leaf line (``FIGURE host_lookups_late_g100`` to ``g103``)

Sign-off levels are ``mtt_bank``, ``mtt_walker`` and ``mtt``, each in ``func``
and ``shift``, and the ECO revision has its own configurations with the same
limits. Each level is described by ``designs/<level>.json`` (sources, bench
runs, clocks, resets, macros and flow files), which
``flow/scripts/design_files.py`` generates from the ``rtl`` and ``tb`` folders.
``make design-files`` rewrites them, and ``make ci`` stops when they are out of
date (``make check-design-files``). Each run's results are entered in the run
table.
