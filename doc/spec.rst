=========================
Norwood-PME specification
=========================

.. sectnum::

Design
======

Norwood-PME is the page migration and remap engine of a two-tier CXL memory
expander in ASAP7. Host request headers arrive on hclk and are remapped from a
host page to a device frame. Each request then leaves on the near or the far
DDR5-4800 tier port on mclk. A migration copies one 4 KB page, 64 lines of 64
bytes, from its source frame to a destination frame while host traffic to the
page goes on. Software starts migrations and table writes and reads their
completions over AXI4-Lite on cclk.

The block is one flat level, ``norwood_pme``, with the sizing parameter
``MIGRATIONS`` and 11 SRAM macros. Host data does not pass through it. The tier
ports carry request headers, the block's own copy and table writes, and the
read data of copy reads and table fetches. Ports, registers and the outcome of
each conflict seen at the ports are given in the Norwood-PME interface
specification. The derivative ``norwood_pme_m64`` is the same block with 64
in-flight migrations and 13 macros (see Derivative with 64 in-flight
migrations).

Addresses
---------

A host address has 46 bits. The fields that the block uses, and the device
addresses derived from them, are listed in the following table.

=====================  =========================  ==================================
Field                  Bits                       Use
=====================  =========================  ==================================
Host page number       host address 45:12         34 bits, selects the mapping
Line                   host address 11:6          line within the 4 KB page
Byte                   host address 5:0           ignored, a request covers a line
Device frame           tier bit, frame 27:0       a tier holds 2^28 frames (1 TB)
Tier line address      {frame, line}, 34 bits     address on a tier port
Table line address     TABLE_BASE + HPN[33:3]     near tier, eight entries a line
Cache set              HPN[7:0]                   256 sets
Cache tag              HPN[33:8]                  26 bits
=====================  =========================  ==================================

Units and size
==============

The block contains the units in the following table.

==================  ===============================================  ==========================
Unit                Function                                         Macros
==================  ===============================================  ==========================
Request FIFO        hclk to mclk, 16 headers of 57 bits (write,      none
                    tag, address bits 45:6), Gray pointers
Remap cache         4 ways of 256 sets, tree pseudo-LRU in flops,    4 x 256x64
                    SEC-DED (64,56), 8-entry miss queue, one
                    512-bit fill buffer
In-flight table     ``MIGRATIONS`` slots of {HPN, pointer, state}    2 x 32x46, 1 x 64x64
                    in flops, CAM over all slots, 16-entry hold
                    queue
Copier              two copy contexts, one page buffer each          4 x 64x256
Lookup pipeline     L0 to L4 control, operation select, admission    none
Port arbiter        request queue of 8 and output stage per tier,    none
                    response registers and steering
Registers           AXI4-Lite slave, command queue of 8,             none
                    completion queue of 16, counters
==================  ===============================================  ==========================

A cache entry holds a valid bit, the 26-bit tag, the tier and the 28-bit
frame, which make 56 data bits, and 8 check bits. A way whose syndrome is not
zero, single errors included, is treated as empty. It never hits and is
preferred as victim, because the table in DRAM is the authority and the
refetch from the table is the correction. Each read of such a way is
counted (see Cache check events). The descriptor of a slot is split
over the two 32x46 macros. One holds the source {tier, frame} and the other
the destination {tier, frame} with the 16-bit cookie, each with parity. The
copied bitmap has one row a slot and one bit a line. Its 64 rows allow
``MIGRATIONS`` up to 64, while the two 32-row descriptor macros hold 32 slots.
Above 32 slots the descriptors are banked over four of them (see Derivative
with 64 in-flight migrations). ``MIGRATIONS`` must be 16, 32 or 64.

Measured size
-------------

The plan estimated 47,000 cells after scan insertion with 32 slots. The first
full synthesis ran flat at the slow corner with the three threshold voltage
flavours and every register kept under its RTL name. It gave 58,230 cells with
``MIGRATIONS`` at 32 and 53,824 with 16. ``MIGRATIONS`` is therefore set to
16, the setting within the accepted 16 to 32 that comes nearest 47,000.
Function is neither padded nor cut to reach the figure. The counts are of the
synthesized netlist, and the scan swap after the floorplan replaces flops one
for one. The results are given in the following table, the last column from
the synthesis of the current RTL.

=============================  ============  ======================  ======================
Item                           Plan          First synthesis         Current RTL
=============================  ============  ======================  ======================
``MIGRATIONS``                 32            16                      16
Cells                          47,000        53,824 (58,230 at 32)   53,949
Registers                                    about 14,450            14,475
Inverters                                    about 13,000            12,889
SLVT share of cells            at most 32%                           3.2%
=============================  ============  ======================  ======================

Even at 16 slots the count is far from 47,000, so the planned size is
corrected to about 54,000 cells. The plan's estimates left out the output
inverters. The kit's flops have only an inverted output and registers keep
their polarity, so about 13,000 cells are inverters behind flops. The plan
also undercounted the units that carry the 512-bit port stages and the wide
queue entries. The port arbiter is about 13,000 cells against 11,000, and the
register unit about 6,000 against 4,000, of which the command queue of
eight 110-bit entries takes 3,300.

A hierarchical run of the first synthesis at 32 slots gave the counts by unit
in the following table. The miss queue belongs to the remap cache in the
plan, and the hold queue to the in-flight table.

==============================  ============  ==================
Unit                            Plan          First synthesis
==============================  ============  ==================
In-flight table                 10,000        7,746
Hold queue                                    4,663
Remap cache                     10,000        5,232
Miss queue                                    3,932
Copier                          5,000         4,975
Lookup pipeline                               4,038
Engine, other                                 1,581
Port arbiter                    11,000        13,073
Registers                       4,000         6,079
Request FIFO                    3,000         3,737
Top level                       4,000         2,007
Total                           47,000        57,063
==============================  ============  ==================

The engine, which holds the first seven rows, has 32,167 cells. Its row
"other" is the logic that connects its units. The plan's 4,000 cells for
buffers, ties and clock gates are set against the top level, which holds the
clock muxes, the reset synchronizers, buffers and ties.

RTL freeze
----------

The RTL freeze was moved to the change that reports descriptor parity. At the
earlier freeze the parity was written into the descriptor macros but acted on
only by a simulation assertion, so no hardware reported a corrupted
descriptor. The change settles that by reporting it, through the completion
status of the migration and ``ERR_STATUS`` (see Descriptors). It adds 88
cells, 24 of them registers, and 27 µm² of synthesized area. The outline stays
the one derived from the earlier frozen netlist (see Outline), whose starting
utilization over the L rises from 52.00% to about 52.1%.

Release 1.1 reopens the RTL to gate the macro clocks. The power check of
release 1.0 gave 100.4 mW on the ``workload`` run at TT. Of this, 42.1 mW is
the Liberty power of the 11 macros, and 27.0 mW is the per-macro power of the
Memories table, which the power check adds to each macro on top of its
Liberty power. The macro views charge 1.345 pJ on each clock edge whatever
the enables, so every single-port macro drew 3.23 mW and the register file
6.46 mW over its two clock pins. The following table gives the share of the
workload in which each macro's enables were asserted, and the clock power
that gating saves per macro.

===================  ==============  ==============  ==================
Macro                Enable          Write enable    Clock power saved
===================  ==============  ==============  ==================
Cache ways           76.5 to 78.5%   7.0 to 9.1%     0.69 to 0.76 mW
Page buffers         36.5 to 38.7%   15.3 to 16.7%   1.98 to 2.05 mW
Descriptors          2.5%            0.5%            3.15 mW
Copied bitmaps       2.0% (read)     0.7%            6.37 mW
===================  ==============  ==============  ==================

The wrappers of the cache ways, the page buffers and the copied bitmaps now
drive the macro's clock pin through a clock gate enabled by the access enable
(``ce``, or ``ren`` and ``wen`` for the two clock pins of the register file).
The test enable is ``scan_en``, as at the tier ports. A cycle without access
changes no macro contents, and read data is taken only in the cycle after an
access (see Memories), so the function is unchanged. The descriptor macros
keep a free-running clock, because the probe bench's parity run flips a
descriptor bit on a falling edge of the macro's own clock pin, and the bench
is locked for this release. The change adds 10 clock gates and no register,
and the table gives 17.4 mW of clock power saved on the workload. The power
check on the layout of release 1.1 gives the measured figure (see Power).

A cache way with a nonzero syndrome is treated as empty and refetched, so
the hit rate alone cannot tell a failing cache macro from a cold set. Every
read of such a way is therefore counted in ``CACHE_ERRORS`` and flagged in
``ERR_STATUS.cache_check`` (see Cache check events). These registers came with
release 1.2, which reads 0x504D_0002 from ``ID`` (see Releases).

Lookup pipeline
===============

The lookup pipeline in mclk takes one operation a cycle and passes each
operation through its stages in order. Its stages are listed in the following
table.

=====  ======================================================================
Stage  Work
=====  ======================================================================
L0     select the operation, in the order given under Admission and stalls
L1     cache set address to the four way macros, CAM of the HPN against
       all slots
L2     tag compare and syndrome on each way, descriptor and bitmap read at
       the matched slot
L3     decision against the slot's pointer, copied bit and line being copied,
       same-line compare against the hold queue, same-page compare against
       the miss queue, then route, hold, miss or set the bit
L4     transport register, written into the tier's request queue at its end
L5     tier output register, loaded from the queue head a cycle after the
       request enters the queue, the request is presented on the port
=====  ======================================================================

A cache hit without contention is presented at L5. Its ``req_valid`` rises at
the sixth mclk edge after the edge that loads it into the FIFO head register,
so it leaves within six mclk cycles of the FIFO. The L3 compare must
finish in one cycle because a pointer can move every cycle. The route
decision is made at the inner corner about 80 µm from the south ports, so L4
only carries the request to the tier queue.

Operations
----------

The pipeline carries the kinds of operation listed in the following table.

=================  ==========================================================
Operation          Effect
=================  ==========================================================
Host request       a header from the FIFO head, routed at L3
Replay             a miss-queue entry that enters again after its fill
Table fetch        sends the read of one table line from L4 to the near
                   tier queue
Fill probe         looks up the set of one fetched entry and returns the way
                   that holds its tag, or else the victim way
Fill write         writes up to four fetched entries into the cache, one a way
``migrate``        allocates a slot for a command from the command queue
``table_write``    installs a mapping written by software
``commit``         installs the destination mapping and frees the slot
Copier start       reads a new slot's descriptor and copied row for a copy
                   context
=================  ==========================================================

The cache macros are single-port, so each macro write owns an L1 macro
cycle. A fill sends one probe for each of the eight fetched entries and then
writes each entry into the way that its probe returned. Entries whose probes
chose different ways are written in one cycle, so a table line takes eight
probes and two to eight fill writes. A fill write owns the L1 macro cycle of
its own operation, which reads nothing. A ``commit`` or ``table_write``
learns at L3 whether the cache holds its HPN and updates the way in the
next cycle. L0 therefore takes nothing in the cycle in which such an
operation is at L3, whether it hits or not, and the L1 macro cycle that
follows is free for the write. One lookup a cycle therefore holds for hits
only, and each miss costs its fill operations and a replay.

``migrate``, ``table_write``, ``commit`` and the copier start pass L1 to L3
one at a time. L0 takes none of them while another is in L1 to L3.

Routing rule
------------

At L3 a host request is decided by the first rule below that applies.

1. If the miss queue holds an older entry for the same page, the request
   parks in the miss queue behind it.
2. If the HPN matches a slot and the hold queue holds an entry for the same
   line, the request is held behind it.
3. If the HPN matches a slot and the line is below the slot's pointer, or its
   copied bit is set, the request goes to the destination.
4. If the HPN matches a slot and the line is the one being copied, the request
   is held.
5. If the HPN matches a slot and the request is a write, it goes to the
   destination and sets the line's copied bit. The copier then skips the line.
6. If the HPN matches a slot, the read goes to the source.
7. If the cache hits, the request goes to the cached {tier, frame}.
8. Otherwise the request enters the miss queue and its table line is fetched.

A replay skips rule 1, because it holds its own entry. A replay that misses
again keeps its entry and waits for the next fill of its table line.

A request that matches a slot is routed by the slot's descriptor whether or
not the cache holds its HPN, and it is not a miss unless rule 1 parks it. A
line is being copied from the moment its copy context finds its bit clear
until the tier port transfers the copy write of the line (valid and ready at
the port). L3 applies rule 4 to every line from the slot's published pointer,
as it stands in the L3 cycle, up to and including the context's examine
position, the next line that the context will examine, as it stood in the L2
cycle. This range holds every line being copied, and it can also hold the next
line before the context has examined it. A request held for that line leaves
once the pointer passes it. The published pointer, which L3 and the hold queue
read, takes its new value in the third cycle after the cycle in which the port
transfers the copy write, and in the second cycle after a skip. When a host write reaches rule 5 in the cycle in which the copier
examines that line, the write wins and the copier skips the line.

Hold queue
----------

The hold queue has 16 entries, each naming its copy context and line. A held
entry can be released in any cycle in which its line is below its context's
published pointer. The pointer compare and the choice of entry are
registered, so an entry leaves two cycles after its line falls below the
pointer at the earliest. One entry is released a cycle, the oldest of those
below their pointer, so entries for one line leave in their arrival order. A
released entry goes through the L4 register straight to the destination's
tier queue without passing L0 again. A request that L3 routes to the same tier
in that cycle goes first, and a release also waits while that tier queue has
fewer than two free entries. Release is decided from the pointer in every
cycle and not from the copy write's transfer, so an entry that was held only
behind an older entry for its line is released as well.

Miss queue and fill
-------------------

The miss queue has 8 entries, one a request. A miss fetches one 512-bit table
line from the near tier, which holds the entries of eight consecutive HPNs,
and all eight are installed. The fill buffer is reserved before the fetch is
sent, so at most one table fetch is outstanding and its response is always
taken. The queue fetches the table line of its oldest waiting entry. Once the
last fill write of that line has reached the macros, the entries of that line
replay through L0 in arrival order, ahead of new work. An entry that parked
behind an older entry of its page replays only after that entry has left the
queue. Entries of other table lines wait for their own fetch.

Admission and stalls
--------------------

L3 never stalls. An operation that has entered L1 always passes L3 and L4, so
every limit is applied at L0. L0 takes nothing while the cache is being
initialised after an mclk reset, or in the cycle in which a ``commit`` or ``table_write``
is at L3. Otherwise it takes the first operation in the following table whose
conditions hold.

=====  ===================  ====================================================
Order  Operation            Conditions
=====  ===================  ====================================================
1      Fill probe or write  none
2      Table fetch          tier room
3      Replay               tier room, hold room
4      ``commit``           tier room, hold room, miss room, one at a time,
                            completion room
5      Copier start         tier room, hold room, miss room, one at a time
6      Command              tier room, hold room, miss room, one at a time,
                            completion room, and a free slot for ``migrate``
7      FIFO head            tier room, hold room, miss room
=====  ===================  ====================================================

The conditions are the following:

- Tier room: both tier request queues showed at least 6 free entries in the
  previous cycle. The count is registered to keep it off the path into L0,
  and up to six pushes, the new operation's own included, can land in a queue
  before the registered count shows them.
- Hold room: the hold queue has more free entries than there are host
  requests and replays in L1 to L3.
- Miss room: the miss queue has more free entries than there are host
  requests in L1 to L3. A replay keeps its own entry.
- One at a time: no ``migrate``, ``table_write``, ``commit`` or copier start
  is in L1 to L3.
- Completion room: no DONE waits for its table write, and the completion
  queue's free count exceeds the number of completions pushed in the current
  and the previous three cycles, because the count can lag a push.

The fill operations need neither a queue entry nor a tier queue, so they
enter whatever the occupancy. A replay can be held, so it needs hold room.
The protocol models showed both rules to be needed. Fills and replays enter
ahead of new work, so the miss and hold queues always drain, and the tier
queues drain without the pipeline because tier responses are always
accepted.

Forwarding and freed slots
--------------------------

Slot state is read at L1 to L3, so each slot write by an older operation is
forwarded to the younger ones. A ``migrate`` writes its slot (live bit, HPN,
pointer 0 and descriptor) at L2, and in that cycle its HPN is forwarded to the
L1 CAM. A request one cycle behind it therefore matches the new slot, and
later requests find it in the slot flops. The ``migrate`` clears the slot's
copied row at L3, and ``commit`` frees the slot at L3. The pointer that L3
uses includes an advance made in the L2 cycle. The L3 compares against the
hold queue and the miss queue include entries written in the previous cycle.

A bit set or a row cleared at L3 reaches the bitmap a cycle later, and a read
and a write of one bitmap row in the same cycle return the old row. The row
read at L2 therefore misses the writes of the two operations ahead, and L3
merges both into it. Cache contents need no forwarding in the pipeline,
because the cache unit's L3 outputs include every write to that set made
after the operation's own L1 read, with a bypass of a write made in the L3
cycle itself.

A slot freed by ``commit`` stays unallocatable until every operation that
matched it at L1 has passed L3. This prevents a younger request from reading a
new owner's pointer and descriptor, or setting its bits.

Copier and commit
-----------------

A copy context takes the oldest allocated slot that has no context through a
copier start operation. When both contexts are idle, context 0 takes it. The
start reads the slot's descriptor and copied row at L2, and at its L3 the
context takes them and records each tier port's count of requests pushed into
its queue (``seq_in``). The context starts reading only when each tier's count
of queue requests accepted by the memory (``seq_out``) has reached the
recorded value. Every request that passed L3 before the slot's ``migrate`` has
then left its tier queue. The context examines the lines in order, one a cycle
at most, reads each line whose bit is clear and skips each line whose bit is
set. A context keeps at most one copy read that has not entered its tier's
output register, and examines no further line until it does. It writes the
lines read to the destination in line order. The pointer advances when the
tier port transfers a copy write or when a line is skipped. A page buffer is
single-port, so one context moves half a line per cycle and the two contexts
together move one line per cycle. Each tier's output stage takes the queue
head and the copier in turn when both wait. The order between them is free,
because a host request to a line being copied is held until the port has
transferred the copy write.

The published pointer reaches 64 only after the port has transferred the
last copy write, so the commit follows that transfer. At 64 the context
requests ``commit``, but only once no hold-queue entry names the slot,
including an entry written in the previous cycle. L0 takes the request under
the conditions given under Admission and stalls. Without the hold condition a
held request could outlive its slot and be routed by a new owner's pointer.
``commit`` updates the cached entry if present, writes the table entry as one
masked 64-byte write on the near port, frees the slot and posts its
completion as given under Commands and completions.

Commands and completions
------------------------

Commands are taken from the command queue in order. A ``migrate`` waits at the
head while all slots are taken, and so do the commands behind it. A command
whose HPN already has a slot is decided at L3 with BUSY and changes nothing.
A ``table_write`` updates the cached entry in place if present and writes the
table entry on the near port. The completion of a ``table_write`` or a
``commit`` is decided at L3 and posted once the near tier port has
transferred its table write, two cycles after that transfer. A command or a
``commit`` enters L0 only with completion room, and these operations pass L1
to L3 one at a time. While a DONE waits for its table write, no command or
``commit`` enters L0, so completions are posted in the order in which they
are decided.

Stale fetches
-------------

An outstanding table fetch keeps its table-line address. A ``commit`` or
``table_write`` to an HPN of that line marks the fetch stale. A stale fill
installs nothing, and its requests fetch again. The new fetch enters the near
tier queue behind the table write, and the memory controller serves one line
in the order in which it accepts requests, so the new fetch returns the new
entry. A fill whose tag is already in the set updates that way in place.

.. include:: protocol.rst

Memories
========

All 11 memories are ASAP7 platform macros behind wrappers, with the project's
own behavioural models. They are listed in the following table with the power
that the static IR analysis assumes for each.

=================  =====================  =====  ===============  ==========================  =====
Use                Macro                  Count  Size (µm)        Ports                       mW
=================  =====================  =====  ===============  ==========================  =====
Cache ways         ``fakeram_256x64``     4      16.72 x 42.00    1 read/write                3
Descriptors        ``fakeram_32x46``      2      6.08 x 11.20     1 read/write                1
Copied bitmaps     ``fakeregfile_64x64``  1      8.36 x 28.00     1 read, 1 write, bit mask   1
Page buffers       ``fakeram7_64x256``    4      33.25 x 46.80    1 read/write                3
=================  =====================  =====  ===============  ==========================  =====

The macros cover 9,404 µm². All signal pins lie on the left edge on M4, and
M1 to M4 are blocked over the macro. Their Liberty views are typical only,
with 218 ps clock to output and 50 ps setup and hold. Sign-off derates them by
10%, and figures that rest on them are estimates. Read data is valid in
the cycle after an access, and a single-port macro's read data after a write
cycle is undefined. A read and a write of one bitmap row in the same cycle
return the old row.

Descriptors
-----------

A slot's descriptor is written once, when ``migrate`` allocates the slot, at
the slot's address in both descriptor macros (``u_source`` and ``u_target`` of
the in-flight table). Each 46-bit word carries even parity over all its bits,
so a word read back with an odd number of ones has failed. The word layouts
are given in the following table.

=============  =====  ========================================
Word           Bits   Field
=============  =====  ========================================
Source         45:30  0
Source         29     parity of bits 28:0
Source         28     source tier
Source         27:0   source frame
Destination    45     parity of bits 44:0
Destination    44:29  cookie
Destination    28     destination tier
Destination    27:0   destination frame
=============  =====  ========================================

The parity bits are computed at L1 from the command fields, one stage ahead
of the write, so the macro inputs come from flops. Both words are checked at
L3 whenever the engine uses a descriptor read, which is the read for a host
request whose page has a slot and the read for the copier start. The check
covers the zero bits of the source word too. A failed check is registered
once and then sets the slot's error flag (one flop a slot, cleared when the
slot is allocated) and ``ERR_STATUS.desc_parity``. The commit of a flagged
slot posts status PARITY. The flag register is also compared with the
commit's slot, so a read whose L3 cycle directly precedes the commit's still
counts. Nothing else changes, and the word is not corrected, because the
destination and cookie that the commit uses were taken by the copy context
at the start and a correction would need a second copy of the descriptor.

Cache check events
------------------

Each cache word holds 8 check bits of a Hsiao (64,56) code, whose 56 data
columns are the 8-bit values of weight three. The cache unit computes each
way's syndrome at L2 and registers it for L3, where a nonzero syndrome makes
the way empty. The L3 syndrome registers are also classed by weight, as
given in the following table.

===============  ===================================  ======================
Weight           Meaning                              Event
===============  ===================================  ======================
0                no error                             none
1                one check bit in error               single-bit
3                one data bit in error                single-bit
2, 4, 6, 8       an even number of bits in error      multi-bit
5, 7             odd, but no single-bit column        multi-bit
===============  ===================================  ======================

The classes of the four ways are registered at L4 (``l4_single_error`` and
``l4_double_error``), and the register unit adds the number of set flags of
each kind to its field of ``CACHE_ERRORS`` and sets
``ERR_STATUS.cache_check``. The decode hangs on the L3 registers and the
count on the L4 registers, so nothing is added to the L2 compare and
syndrome paths, and both registers change two mclk cycles after the read's
L3 cycle. Only operations that read the ways load the syndrome registers
(``reads_cache`` of the lookup pipeline: host requests, replays, fill probes,
``table_write`` and ``commit``), and every other cycle loads zero. The L2
forwarding of a cache write to the set being read also zeroes that way's
syndrome, so a word replaced in the read's L2 cycle gives no event. A write
in the read's L3 cycle reaches only the L3 bypass, after the macro has
returned the word, so that word is counted. The rules at the ports are given
in the interface specification (Registers, Cache check events).

Clocks and modes
================

The block has four clocks, which are listed in the following table.

========  ==========  ==========  ===================  ==============================  ================
Clock     4800 grade  5200 grade  Setup / hold unc.    Source                          Registers (plan)
========  ==========  ==========  ===================  ==============================  ================
mclk      833.33 ps   769.23 ps   25 / 8 ps            pin, main clock                 9,500
cclk      1666.67 ps  1538.46 ps  50 / 8 ps            own pin, mclk / 2, same PLL     900
hclk      1000 ps     1000 ps     30 / 8 ps            pin, asynchronous to both       1,200
scan_clk  10 ns       10 ns       50 / 8 ps            pin, shift mode only            all
========  ==========  ==========  ===================  ==============================  ================

The two modes are given in the following table.

=======  ===========  =========  ==========================================
Mode     scan_mode    scan_en    Clocks timed
=======  ===========  =========  ==========================================
func     0            0          mclk, cclk, hclk
shift    1            1          scan_clk through the mux at each root
=======  ===========  =========  ==========================================

The block has two speed grades, given in the table above. The 4800 grade
(DDR5-4800, mclk at 1.2 GHz) is the specification's, and the 5200 grade
(DDR5-5200, mclk at 1.3 GHz) serves the two-tier product on DDR5-5200
channels. One layout, built with the 5200 grade's constraints, is signed off
at both. The grade is not visible to software.

cclk and mclk have a fixed phase, with a cclk edge on every second mclk edge,
so mclk-cclk paths are timed as synchronous and carry no synchronizer. hclk
reaches mclk only through the request FIFO. A Gray pointer stays correct while
the delay spread over its bits is below the launching period, so the pointer
buses are bounded by ``set_max_delay`` of 0.6 ns in both directions, under
the shorter launching period less the 80 ps skew and the setup uncertainty.
A data word is read at least two mclk cycles after the pointer that covers
it, so data words are bounded at 1.0 ns. Hold is cut on these paths, because
the synchronizer sets the sampling point and a hold check across
asynchronous clocks has no meaning.

Speed grades
------------

The functional constraints take the mclk period in picoseconds from the
variable ``MCLK_PERIOD_PS`` (833.33 or 769.23), which the make files and
each sign-off configuration set. The cclk period and edge are derived from
it, and every other figure stays in picoseconds as the limits give it, at
both grades: uncertainty, the port budgets, insertion, skew and the
exception bounds. The reason of each exception is rechecked at 769.23 ps in
the following table.

=============================  ==========  ===============================================  ===========
Exception                      Bound       Reason at 769.23 ps                              Margin
=============================  ==========  ===============================================  ===========
Gray pointers, both ways       600 ps      below the shorter launching period (mclk,        64.2 ps
                                           769.23 ps) less 80 ps skew and 25 ps setup
                                           uncertainty, 664.2 ps
FIFO data words to the head    1000 ps     read at least two mclk periods (1538.46 ps)      458.5 ps
                                           after the write, less 80 ps skew
FIFO reset and block levels    1000 ps     levels sampled alone by a synchronizer; the      none needed
                                           bound only keeps the wire short
Reset inputs                   1000 ps     asserted asynchronously, released through a      none needed
                                           synchronizer; the bound only keeps the wire
                                           from the pin short
Scan lockup latches (func)     1000 ps     the latches pass data only in shift mode         none needed
mclk-cclk uncertainty          +15 ps      the pins' offset, in ps at every corner, is      unchanged
                                           independent of the period; hold at FF is
                                           checked on the same edge at both grades
=============================  ==========  ===============================================  ===========

The locked bench places the hclk edge at a fixed phase after mclk in each
run, chosen for 833.33 ps. At 769.23 ps and hclk at 1000 ps the rising
edges meet on multiples of 76.9 ps, and over the bench's watchdog the pair
drifts by up to 31 ps, because 13 mclk periods are 0.01 ps short of
10 hclk periods. The 5200 grade's design description (``design_5200.json``,
generated by ``scripts/grade_design.py``) therefore gives every run whose
default phase comes within 10 ps of an mclk edge a phase of 12 to 30 ps, and
the capacity run an hclk of 710.05846 ps (13 hclk periods to 12 of mclk, so
that the engine is loaded at one lookup a cycle) at a phase of 30 ps.

Resets
======

Each domain has its own reset input, active low, asserted asynchronously and
released through a two-stage synchronizer. No ASAP7 scan flop has an
asynchronous reset, so all other registers are reset synchronously. The
clocks must run during a reset. Only data registers without a reset sit
behind clock gates (the tier ports' output and response registers), so no
register reset depends on a gated clock. The macros of the cache ways, page
buffers and copied bitmaps are clocked through their access gates, which
their enables hold open while the cache is initialised after
``mclk_rst_n``. A signal carried into
another clock through a two-stage synchronizer is seen there after at most
three edges of that clock, one for the sampling point and two for the stages.

Effect of each reset
--------------------

The following table gives what each reset alone does in each domain.

==============  ====================================  ==========================  ===================================
Reset           mclk domain                           hclk domain                 cclk domain
==============  ====================================  ==========================  ===================================
``mclk_rst_n``  engine, FIFO read side, tier ports,   FIFO write side resets      command and completion queues
                counters, ``CACHE_ERRORS`` and        with the read side          emptied, TABLE_BASE and CMD_* keep
                ``ERR_STATUS`` reset, migrations in                               their values, the AXI slave keeps
                flight and commands whose table                                   answering
                write was not yet transferred are
                lost, then the cache is initialised
``hclk_rst_n``  FIFO read side resets, engine runs    FIFO write side resets      none
``cclk_rst_n``  engine runs, commands not yet taken   none                        AXI slave, CMD_* registers, command
                are lost, ``ERR_STATUS`` cleared,                                 and completion queues reset,
                counters and ``CACHE_ERRORS`` count                               TABLE_BASE keeps its value
                on, TABLE_BASE's engine copy kept
==============  ====================================  ==========================  ===================================

After ``mclk_rst_n`` is released the cache writes an invalid entry with
correct check bits into all 256 sets of the four ways, one set a cycle. Until the
256 cycles are done, L0 takes nothing and ``host_req_ready`` stays low.
Without this, random power-up contents would leave entries that decode as
valid and send host pages to random frames.

FIFO reset
----------

The FIFO is reset as a unit, because a pointer reset on one side alone makes
the other side see headers that were never written or lose headers that were.
Its reset follows the sequence below.

1. Either reset closes ``host_req_ready`` at once, ahead of any clock edge.
   The FIFO's ready register is ANDed with the output of the hclk reset
   synchronizer and with ``mclk_rst_n`` brought onto hclk by a reset
   synchronizer of its own, and both assert asynchronously.
2. Each side's own reset passes a second two-stage synchronizer on its own
   clock before it reaches the FIFO, so that its assertion reaches the
   pointers on a clock edge and no pointer is left half cleared. It then
   blocks that side, the write side in hclk and the read side in mclk.
3. Each side's reset is carried into the other clock through a two-stage
   synchronizer, for assertion and release alike, and blocks the other side
   too.
4. A side clears its pointer only after it has seen the other side blocked,
   returned through a synchronizer. The pointer synchronizers have no reset
   and pass the cleared pointers on. A blocked read side holds its head
   invalid, and a blocked write side drops its input register.
5. A side is released once neither reset is seen. ``host_req_ready`` rises
   once the write side has seen the read side released and the cache
   initialised.

Headers in the FIFO are dropped unless the read side took them before it was
blocked. Headers already taken by L0 carry on while mclk is out of reset.

Minimum length
--------------

A reset must stay low until the handshakes that it starts are complete, so
that the release finds both sides of the FIFO cleared. A signal carried into
another clock is counted at three edges of that clock. The reset and block
levels are bounded at 1000 ps, longer than the mclk period at both grades,
so a level can first be seen at a fourth edge. Counted so, and with the
reset pin's own 1000 ps bound, the ``mclk_rst_n`` sequence takes at most
14.2 ns at the 5200 grade, still inside the minimum below. The longest sequence
of each reset is given in the following table at the specified clocks.

==============  ===============================================================  ========
Reset           Longest sequence                                                 Time
==============  ===============================================================  ========
``mclk_rst_n``  3 mclk edges to resynchronize the reset on the read side,        12.8 ns
                3 hclk edges to carry it to the write side and 1 to block
                that side, 3 mclk edges to see the write side blocked and 1 to
                clear the read pointer, 3 hclk edges for the cleared pointer
                to pass the write side's synchronizer
``hclk_rst_n``  the same sequence with the two clocks exchanged                  12.8 ns
``cclk_rst_n``  3 mclk edges to carry the reset to the queues' mclk side,        5.0 ns
                1 mclk edge to register the clear, 1 cclk edge to clear the
                command queue's write pointer
==============  ===============================================================  ========

The times are those of the 4800 grade. At the 5200 grade the FIFO sequences
take 12.4 ns and the ``cclk_rst_n`` sequence 4.6 ns. Each FIFO sequence
takes 7 mclk and 7 hclk edges. The minimum low time of each reset is 20 ns,
which covers the longest sequence with 7 ns to spare and is 12 periods of
cclk, the slowest functional clock, at the 4800 grade and 13 at the 5200
grade. It holds for any
hclk period up to 2.0 ns, where the FIFO sequences reach 20 ns. A shorter
reset is outside the specification.

Release
-------

Each side of the FIFO leaves reset through its own synchronizers and then
waits for the other side's release. The times at which the ports return after
each reset are given in the interface specification.

Scan
====

Scan has 8 chains, balanced to within one flop and stitched by placement after
a first global placement. The scan stitch of the final layout
(R43) puts 14,609 flops into 8 chains of 1,826 or 1,827 flops with
17 lockup latches (integration notes, Scan). In shift
mode the three trees, each built for its own functional clock, are driven by
scan_clk through the clock mux at their roots, and their insertion delays can
differ by more than a flop's clock to output. A lockup latch (``DLLx1``,
transparent while its clock is low) is therefore placed at every change of
domain in a chain. It holds the launching flop's value for half a scan_clk
period.

The following stay out of the chains: reset synchronizers, the first stage of
every synchronizer, and the macros. No chain ends on a synchronizer. Clock
gates are ``ICGx1`` behind the ``pme_clock_gate`` wrapper, with the test
enable on ``scan_en``, so gated registers shift too and the gated macros are
clocked on every ``scan_clk`` edge. The RTL declares the
scan ports and ties ``scan_out`` low. Flops are swapped after the floorplan and
stitched by the project's own database scripts, because the platform's scan
commands fail on ASAP7. The reset inputs must be held high during shift.

Floorplan
=========

The outline is a 3:2 bounding box without its northeast quarter, where the
link layer's retry buffer sits. The L-shaped core covers three quarters of the
box. Nothing is placed, routed, pinned or gridded in the notch.

Outline
-------

The outline was frozen with the RTL. The box was derived from the frozen
netlist at 52% starting utilization over the L. The derivation counts every
flop at the size of its scan twin, because the swap follows the floorplan, and
adds the macros. It then rounds half the box to whole rows and sites, which
keeps the notch corner on the grid. The flow takes the frozen row and site
counts and no longer derives the box from each synthesis. The die box of
49,595 µm² is held by the sign-off goal on the die area (at most 49,600 µm²).
The derivation is shown in the following table for the plan's areas and for
the frozen netlist (53,861 cells).

==============================  ==================================  ==================================
Quantity                        Plan                                Frozen netlist
==============================  ==================================  ==================================
Standard cells after scan       6,500 µm² (47,000 cells)            9,180.3 µm²
Macros                          9,404 µm²                           9,403.6 µm²
L at 52%                        15,904 / 0.52 = 30,585 µm²          18,583.9 / 0.52 = 35,738 µm²
Box, 4/3 of the L               40,780 µm², 247.3 x 164.9 µm        47,651 µm², 267.4 x 178.2 µm
Half height on whole rows       305 rows of 0.27 µm, 82.35 µm       330 rows of 0.27 µm, 89.10 µm
Half width holding the area     2,293 sites of 0.054 µm, 123.82 µm  2,476 sites of 0.054 µm, 133.70 µm
Core box                        247.64 x 164.70 µm                  267.41 x 178.20 µm
L area, utilization             30,590 µm², 51.99%                  35,739 µm², 52.00%
Die margin                      2.16 µm on every side               2.16 µm on every side
Die box                         251.96 x 169.02 µm                  271.73 x 182.52 µm
==============================  ==================================  ==================================

The figures below that depend on the box are given for the frozen outline.
A netlist after the freeze fills the frozen box more. Release 2.0, retimed
for the 5200 grade, starts at 53.9% (9,852.8 µm² of scan netlist), and the
floorplan check allows at most 55%, above which the box would have to be
derived again.

Regions
-------

Regions follow the data flow, as given in the following table.

================================  ===============================================================
Region                            Contents
================================  ===============================================================
Inner corner, both notch edges    host pins, FIFO, L0 to L3, CAM, descriptor and bitmap macros
West of the inner corner          the four cache macros as two mirrored pairs (MY and R0), pin
                                  edges facing each other across a common channel whose mouth
                                  faces the pipeline
South band, west half             near-tier pins, near output stage and response registers,
                                  page buffer 0 as a mirrored pair
South band, east half             far-tier pins, far output stage, page buffer 1, the west half
                                  mirrored
South band, middle                tier request queues, arbiter, copier control, the 512-bit
                                  buses between the halves
West edge                         AXI and scan pins, registers, command and completion queues,
                                  the mclk-cclk interface registers in one cluster
================================  ===============================================================

The pairing keeps each pin edge facing a channel and never another macro's
blocked back. Each macro has a halo of 2.16 µm, which keeps rows and their
taps clear of its edges. Macros stay in R0, MY, MX or R180, because their pins are on M4,
the horizontal layer, and a rotated macro would put them on an edge that M4
cannot reach.

Pins
----

The pins are placed by interface and edge as given in the following table.
Pins on horizontal edges use the vertical layers M3 and M5, and pins on
vertical edges use M4 and M6. Each edge keeps 2.16 µm free at its corners.

==============================  =====  ===========  ========================================
Edge                            Pins   Length (µm)  Placement
==============================  =====  ===========  ========================================
South, west half (near tier)    1,163  131.54       M3 and M5, spread evenly, 0.113 µm a pin
South, middle (mclk)            1      4.32         M5, in the gap between the two halves
South, east half (far tier)     1,163  131.54       as the west half
Notch, vertical edge            20     89.10        M4 at 1.08 µm from the inner corner, hclk
                                                    2.16 µm above the host control pins
Notch, horizontal edge          46     133.70       M5 at 1.08 µm from the inner corner
West                            135    182.52       M4 and M6, spread evenly, 1.3 µm a pin
North and east outer edges      0
Total                           2,528
==============================  =====  ===========  ========================================

A tier has 1,163 pins, 631 for requests and 532 for responses. With pins at
least two tracks apart on each layer (0.072 µm on M3 and 0.096 µm on M5), a
half edge offers 24.3 pin positions per micrometre, or 3,197 positions, for
its 1,163 pins. Edge lengths are those of the die, less the corner gap on the
south edge. The west edge carries 112 AXI pins, 19 scan pins, cclk and the
three reset pins. The host control and tag pins run up the notch's vertical
edge and the address pins along its horizontal edge, both starting 2.16 µm
from the inner corner and facing the link layer.

Channels
--------

A page-buffer pair has 1,040 signal pins in its channel, 520 a macro
(256 write data, 256 read data, 6 address, chip enable and write enable). Each
pin's wire leaves on M4 and turns into a vertical layer to run out of the
channel's mouth. M3, M5 and M7 give 64.2 vertical tracks per micrometre
(pitches 36, 48 and 64 nm). With 70% of them usable after the vias down to the
M4 pins and the power straps, the 1,040 wires need 23.1 µm, which is rounded
up to 23.33 µm (54 steps of 0.432 µm). A page-buffer pair is then 89.8 µm wide.
A cache pair has 276 signal pins and by the same rule gets 6.48 µm, which is also
the least width that holds the two macros' 2.16 µm halos with 2.16 µm between
them. Global route must show
these channels without overflow before any other tuning.

Spare cells
-----------

The layout carries groups of spare gates and one spare flop each, so that a
later logic change can be made by changing metal and vias only. Every spare is
named ``spare_NNN_KIND_INDEX`` and is placed and fixed right after global
placement, before repair and legalization, so the logic is fitted around it.
Every input of a group is tied low by the group's own ``TIELOx1``, every output
is left open, and the flop's clock is tied low with its data, so no unused
spare is on a clock tree or a scan chain (release 2.1 joins one flop to the
mclk tree, see Release 2.1 change record). Cells and tie nets are ``dont_touch``, so repair
neither resizes, buffers nor removes them. The groups are RVT, because a
metal-only change cannot change the threshold implant and RVT leaks least.

A group is given in the following table. The kit has no 2:1 multiplexer
outside the dont-use list, so ``AO22x1`` with one of the group's inverters on
the select serves as one.

==================  ======  ===========  =====================================
Cell                Count   Area (µm²)   Use
==================  ======  ===========  =====================================
``INVx1``           4       0.175        inversion, mux select
``BUFx2``           1       0.073        buffering a moved load
``NAND2x1``         1       0.087        two-input gate, inverter
``NOR2x1``          1       0.087        two-input gate, inverter
``AOI21x1``         2       0.233        complex gate, one stage
``OAI21x1``         2       0.233        complex gate, one stage
``AOI22x1``         2       0.292        complex gate, two stages
``OAI22x1``         2       0.292        complex gate, two stages
``AO22x1``          1       0.131        2:1 multiplexer
``DFFHQNx1``        1       0.292        register, no scan
``TIELOx1``         1       0.044        tie of the group's inputs
Group               18      1.939        one row, 7.18 µm wide
==================  ======  ===========  =====================================

Reach and pitch
~~~~~~~~~~~~~~~

A metal-only change breaks a net and routes it through a spare, so it adds
two wires, from the driver to the spare and from the spare to the loads. Both
are driven by a x1 cell, because the change cannot resize. The added wire is
allowed a tenth of the mclk period at SS, 77 ps of the 769.23 ps, since
no cell can be resized to win it back. The figures are the following:

* Wire: 32.3 Ω/µm and 0.173 fF/µm, the platform's signal wire.
* Driver: ``NAND2x1`` at SS gives 6.4 ps per fF between 23 and 46 fF of
  load, so 1.11 ps per µm of wire.
* Two segments of L/2 give 1.11 L + 0.0014 L² ps, which is 77 ps at
  L = 64 µm (11.1 fF of wire, far below the cell's 46 fF limit).
* Routing in a full layout is assumed 25% longer than the Manhattan
  distance, so the spare may lie 64 / 1.25 / 2 = 25.7 µm from the logic
  that it joins.

The groups stand on a square grid whose alternate rows are shifted by half a
pitch. No point of the L lies farther than 0.75 pitch from a node, and a node
that falls in a keep-out or on a tap moves by up to a third of the pitch. The
reach therefore allows a pitch of 25.7 / (0.75 + 0.33) = 23.7 µm. The pitch
taken is 15 µm, which the group count below sets. At 15 µm a point of the
open rows is at most 16.3 µm from a group, which adds at most 41 µm of wire
and 47 ps.

The placed layout gives the distance from points every 20 sites along every
row to the nearest group in the following table. The points beyond the reach
lie in the page-buffer and cache channels, in the west pin band and beside
the macros, where no group is placed. A change there takes a longer wire,
whose delay must be checked against the path's own slack.

================================  ============
Row points (80,968)               Distance
================================  ============
Half                              7.9 µm
90%                               14.7 µm
95%                               23.5 µm
99%                               32.7 µm
Farthest (west pin band)          40.9 µm
Beyond the 25.7 µm reach          4.0%
================================  ============

Group count
~~~~~~~~~~~

The count is set by release 1.2, the block's first change, as if it had been
made on spares. Its cones held 1,011 gates and 41 registers (R23). The same
cones in the release 2.0 netlist hold 1,019 gates, and their kinds map onto
the spare kinds as follows: an inverter or buffer takes one of its kind, a
two-input gate a ``NAND2`` or ``NOR2``, a gate of n inputs (n - 1) / 2
AOI or OAI stages rounded up, and an XOR, XNOR or full-adder sum a
multiplexer with an inverter. The result is given in the following table.

=======================  ==============  ==============  ==============
Spare function           Release 1.2     Per group       100 groups
=======================  ==============  ==============  ==============
Inverter                 446             4               400
Buffer                   7               1               100
NAND2 or NOR2            118             2               200
AOI or OAI stage         1,214           12              1,200
2:1 multiplexer          52              1               100
Flop                     41              1               100
=======================  ==============  ==============  ==============

The AOI and OAI stages set the count at 1,214 / 12, or about 100 groups. The
missing inverters are taken from the surplus two-input gates with their inputs
joined. Placed on the free rows at a 15 µm pitch, clear of the keep-outs
below, the grid holds exactly 100 groups, 1,800 cells and 193.9 µm², which is
1.8% of the 10,894.8 µm² of the other standard cells in the final layout of
release 2.0 (run R32).

Keep-outs
~~~~~~~~~

No group lies within 4.32 µm of a macro (its 2.16 µm halo and as much again for
the pin escapes), in a placement blockage (the channels between macro pairs),
within 8 µm of a signal pin (the port buffers and registers), in the notch or
outside the rows. Nodes in those areas are dropped, 116 of the 216 grid nodes.

Clock structure
===============

Each domain is a tree from its clock mux, with at most 350 ps of insertion
delay and at most 80 ps of skew at each corner and in both modes. Insertion is
counted from the clock port, which in shift mode is ``scan_clk``.

Pins and roots
--------------

Each clock pin is placed on the edge of the interface that its domain serves,
and its clock mux is placed beside the pin, so the functional clock reaches
the mux through the port's own buffer and a few micrometres of wire. cclk is
delayed to the mclk insertion anyway (see below), so its pin only has to lie
on the west edge. The positions are given in the following table. The sink
centroids are those of the placed registers of the first full layout.

==========  ======================================  ====================  ==================
Clock       Pin                                     Registers             Sink centroid (µm)
==========  ======================================  ====================  ==================
mclk        south edge, at the middle between the   12,325 and 12 macros  (124, 75)
            near and far tier pins, on M5
hclk        notch vertical edge, above the host     1,005                 (115, 165)
            control pins after a 2.16 µm gap, M4
cclk        west edge, at its middle, on M4         1,138                 (26, 142)
scan_clk    west edge, at its south end, on M4      all, through the
                                                    three muxes
==========  ======================================  ====================  ==================

The mux cell is used in its SLVT flavour (``AO22x2``), because it is one
stage of every clock path in both modes. From each mux the tree starts with
one strong root buffer, and its upper levels are routed on a non-default rule
of twice the width and spacing toward the centroid of the sinks. The levels
below are few and strong, built of ``BUFx12`` and ``BUFx16f`` in SLVT only,
since weaker buffers ended as slow stages on the long branches to the far end
of the L. The four clock gates of the tier ports (530 to 629 registers each)
are driven from a branch level, so that a gate's own delay takes the place of
a tree level and its registers are not one whole tree deeper than the rest.
The mclk pin at the middle of the south edge lies 85 µm from the mclk sink
centroid, against 196 µm from the west edge, so the trunk needs no repeater
level.

Insertion budget
----------------

The deepest path of the mclk tree at SS runs through the clock gate of a tier
port's output stage. It is given level by level in the following table, as
extracted from the layout built to this structure, each row with the wire
into its cell.

=======================================  =============================  ========
Level                                    Cells                          SS (ps)
=======================================  =============================  ========
Pin to port buffer                       port driver, 3 µm              6.0
Port buffer                              ``BUFx16f`` beside the pin     18.1
Clock mux                                ``AO22x2`` SLVT                32.2
Root buffer                              ``BUFx16f``                    28.6
Branch                                   ``BUFx16f``                    25.8
Clock gate                               ``ICGx1`` RVT                  36.5
Gate root buffer                         ``BUFx16f``                    28.0
Gate branch                              ``BUFx16f``, 55 µm of trunk    42.7
Leaf and wire to the register            ``BUFx12``                     53.0
Functional insertion                                                    270.9
``scan_clk`` to the mux's scan input     ``BUFx16f``, 135 µm of trunk   55.2
Mux from its scan input                  ``AO22x2`` SLVT                34.4
Tree below the mux, as above                                            214.7
Shift insertion                                                         304.3
=======================================  =============================  ========

The limit of 350 ps leaves 79 ps in the functional mode and 46 ps in shift
mode at SS. The gate's branch is one level deeper than the rest of the tree,
and the rest is balanced to it. The gate's own stage is about 9 ps slower than
a buffer level, although ``ICGx1`` drives only the gate root buffer beside it,
so a stronger gate would gain little. Wire delay does not scale with the
corner while cell delay does, so TT and FF are not a fixed share of SS. The
insertion of each domain at each corner is given in the following table, as
the project's clock report reads it on the same layout.

======  ==========  ==========  ==========  ==========  ==========  ==========
Corner  mclk func   cclk func   hclk func   mclk shift  cclk shift  hclk shift
======  ==========  ==========  ==========  ==========  ==========  ==========
SS      271.4       251.2       147.8       304.8       271.7       296.1
TT      206.6       192.0       111.7       233.7       207.4       232.0
FF      172.8       160.4       92.9        196.6       173.1       197.7
======  ==========  ==========  ==========  ==========  ==========  ==========

The figures are the latest register of each domain in picoseconds from its
clock port, without the variation derates. The skew within a domain is at most
37 ps (mclk at SS), and the macro clock pins lie within 67 ps of the latest
mclk register at SS. hclk has the fewest registers and the shortest tree. cclk
is delayed ahead of its mux to the mclk insertion (see below), so its
functional insertion follows mclk.

Shift mode
----------

In shift mode ``scan_clk`` drives all three trees through the muxes. It is
carried from its pin to each mux's scan input on a branch of its own, on the
non-default rule over M5 to M7. A branch is split into equal runs, one for
each 120 µm of its length rounded to the nearest whole number, so that no run
is longer than 180 µm, and each run is driven by a ``BUFx16f``. The first
of them stands at the pin and is the port's buffer. The pin lies at the south
end of the west edge, 135 µm from the mclk mux, so the branch to the mclk mux
is the shortest that the west edge allows and is one run.

The shift-mode insertions of the three domains are brought together at each
mux's scan input. Delay cells are added on the hclk and cclk branches of
``scan_clk`` only, until each domain's mean register arrival matches that of
mclk. The functional trees and their muxes are not changed. The stage count on
each branch is chosen to keep the larger of the gaps at SS and FF smallest,
because the branch delay and the trees scale differently with the corner. At
SS the branches reach the scan inputs of the muxes after 55 ps (mclk), 150 ps
(cclk) and 174 ps (hclk). A capture from one domain into another in shift
mode, such as the FIFO data words into the FIFO head register, then sees the
skew of one tree and not the 200 ps between the hclk and mclk trees.

The FIFO head register is stitched into the chains. It is the capture side of
a qualified data crossing, read only behind the synchronized write pointer,
and not a synchronizer. The first stages kept out of the chains are found by
their wrappers, ``pme_sync`` and ``pme_reset_sync``, as the wrapper's first
register that drives its second.

Macro clocks
------------

The macros hang on the mclk register tree. Their clock pins are taken ahead of
the mean of the flop leaves by an offset that must lie in a window, at least
27 ps at FF and at most 50 ps at SS. The flop leaves' own spread is held to
30 ps, so the domain stays within 50 + 30 = 80 ps at SS. A gated macro's clock
comes through its access gate, so the gate's clock pin hangs on the tree in
place of the macro pin, and the offset is timed at the macro pin through the
gate. The tree stage gives these gates the SLVT ``ICGx3``, since the
netlist's ``ICGx1`` in RVT put the macro pins 37 to 151 ps behind the flops
at SS from any tap within reach (run R19).

Each pair of macros whose clock pins face each other shares one buffer, and
the register file's two gates share one. The buffer stands at the centre of
its pins and is tapped from an ungated buffer of the mclk tree, found by
walking the tree down from the mux and stopping at clock gates. Every level
is a candidate, the root buffer's net included, because the buffer and gate
stage below a tap takes about 60 to 90 ps at FF and puts the pins one to two
levels ahead of the leaves. Taps are ranked by the FF arrival that the stage
measured on the previous tap gives the pins, with 0.05 ps per µm of distance
as a cost, and up to six are tried. On each tap the buffer takes each of
``BUFx4f``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f`` in SLVT, LVT and RVT, timed
at FF and SS together. The tree scales by about 1.53 from FF to SS, so a pin
path built like it fits the window only between 27 and 33 ps at FF. The LVT
and RVT buffers grow more from FF to SS than the SLVT tree, which lowers the
SS offset for a given FF offset. The search aims 5 ps inside the window at FF
and 3 ps at SS, and among drives that land it keeps the lowest SS offset,
because each picosecond of it comes off the macro input paths.

The window at 769.23 ps
~~~~~~~~~~~~~~~~~~~~~~~

The offset is set at FF because tree stages scale with the corner and the
macros' typical-only hold does not. A register that drives a macro pin
directly has about 41 ps of clock to output at FF. It must cover 55 ps of
derated macro hold, 8 ps of hold uncertainty and about 5 ps of OCV on the
diverging clock branches, 68 ps in all, and 41 + 27 = 68 ps. None of these
terms depends on the period, so the lower bound stays 27 ps at FF.

The upper bound is the smaller of the skew budget and the setup of the paths
into the macros. The skew budget gives 80 - 30 = 50 ps at SS at any period.
Moving a group's pins earlier by one picosecond takes one picosecond from the
paths that end at its macro inputs and from its gates' enables, and gives one
to the paths that start at its macro outputs. The following table gives the
bounds that the worst of these paths set at SS on the layout of commit
da495fd: the offset plus the worst slack into the macro inputs or the gate
enables is an upper bound, and the offset less the worst slack out of the
macro outputs is a lower bound. At 833.33 ps every setup bound lies 64.1 ps
further out.

===================  =========  ===========  ==============  ==============
Group                Offset SS  Input bound  Enable bound    Output bound
===================  =========  ===========  ==============  ==============
Cache ways 0 and 1   43.8       94.2         156.7           -74.5
Cache ways 2 and 3   49.9       116.8        180.2           -62.2
Descriptors          28.1       321.1        none            -76.9
Page buffer 1        44.6       94.2         91.6            -164.6
Page buffer 0        31.7       79.7         55.9            -155.3
Copied bitmap        48.6       359.1        411.4           3.1
===================  =========  ===========  ==============  ==============

The tightest setup bound is the enable of page buffer 0's gates, 55.9 ps at
SS, so on this layout setup does not bind and the window stays 27 ps at FF to
50 ps at SS. The tree stage's own estimate is tighter. On the tree stage
of commit 5173b78, on placement wires, the inputs of page buffer 1 had 9.5 to
14.1 ps of slack and bounded the window at 38.8 ps at SS, 11.2 ps inside the
skew bound. The final layout is the one that counts, so the guard at SS is
kept small and the lowest SS offset is preferred.

Results
~~~~~~~

The offsets of each group on the tree stage's estimate and on the final
layout of commit da495fd (extracted wires, flop mean 169.2 ps at FF and
255.9 ps at SS) are given in the following table, as the least early pin at
FF and the most early pin at SS. The figures before are those of the tree
stage of commit 5173b78 on the same netlist.

===================  ============  =================  =============  ===========  ===========
Group                Before (ps)   Tap, drive         Tree stage     Final FF     Final SS
===================  ============  =================  =============  ===========  ===========
Cache ways 0 and 1   -7.6 / -7.5   root, BUFx6f LVT   27.9 / 41.0    29.8         43.8
Cache ways 2 and 3   7.2 / 4.7     root, BUFx4f SLVT  29.4 / 45.6    32.0         49.9
Descriptors          14.7 / 31.0   level 1, BUFx4f    31.2 / 34.6    25.5         28.1
Page buffer 1        16.7 / 30.6   level 1, BUFx4f    29.7 / 43.3    35.1         44.6
Page buffer 0        28.7 / 38.2   level 1, BUFx6f    26.2 / 33.1    25.2         31.7
Copied bitmap        3.7 / -0.5    root, BUFx6f LVT   28.9 / 41.4    35.0         48.6
===================  ============  =================  =============  ===========  ===========

Four groups land in the window on the final layout. The descriptors are
1.5 ps and page buffer 0 is 1.8 ps short of 27 ps at FF. Page buffer 0 was
already short at the tree stage, because its four trials never reached the
root buffer's net. The descriptors lost 5.7 ps from the tree stage's
estimate to the extracted wires, more than the 3 ps guard, on a ``BUFx4f``
whose output slew is 150 ps at SS. Hold repair pads the inputs of both
groups, and one delay cell (``HB1xp67``, 13 to 16 ps at FF) is budgeted for
each macro input driven straight from a register.

The FF guard was then widened to 5 ps and the SS guard narrowed to 3 ps, and
each group tries six taps (commit 654665b). On the final layout of release
2.0 (run R32, the clock report on extracted wires) every macro clock pin
leads the mean mclk flop by 28.1 to 36.7 ps at FF, inside the window. At SS
the page buffers, the bitmap and the descriptors lead by 22.5 to 39.4 ps,
and the two cache way groups by 53.2 to 54.4 ps, 3.2 to 4.4 ps over 50 ps:
the tree stage had put them at 46.7 to 47.3 ps, inside its 3 ps guard, and
the extracted wires moved them 6 to 7 ps earlier. That miss is listed as
open. No hold cell was needed at any macro pin.

Three groups hang on the root buffer's net, whose wires then reach up to
200 µm across the L. Their load moved the mean mclk insertion at the end of
the tree stage from 157.9 to 169.9 ps at FF and from 241.3 to 256.2 ps at SS
(commit 5173b78 against da495fd). The insertion stays within 350 ps, and
the groups are timed after each tap is connected, so the offsets include it.

cclk and mclk
-------------

mclk and cclk enter on pins of their own and share no clock path inside the
block. Each cclk rising edge must therefore reach its pin within 15 ps of the
matching mclk edge, at every corner. The constraints add these 15 ps to the
uncertainty of every path between the two clocks, in both directions.

The cclk tree is built to the mclk tree's mean insertion delay at SS and at
FF. The delay stages sit on the functional input of the cclk mux, ahead of it,
so that in shift mode the cclk branch of ``scan_clk`` is balanced on its own.
The mclk-cclk paths start and end in one cluster on the west edge, which keeps
their wires short.

Hold budget
-----------

Hold buffers and delay cells of all causes share one budget of 10% of
standard-cell area, 650 µm² at the planned 6,500 µm² and 918 µm² at the
9,180 µm² of the current synthesis after scan. The known share is the macro
inputs, counted in the following table.

============================  =============  ==========
Macro inputs                  Per macro      Total
============================  =============  ==========
4 x ``fakeram_256x64``        74             296
2 x ``fakeram_32x46``         53             106
1 x ``fakeregfile_64x64``     142            142
4 x ``fakeram7_64x256``       264            1,056
Total                                        1,600
============================  =============  ==========

At 0.058 µm² a cell the 1,600 delay cells take 93 µm², 10% of the budget at
the current size. The remaining 825 µm², about 14,200 such cells, is left for
domain crossings, scan shift paths and ordinary short paths. A project script
reports hold cells by cause (domain crossing, macro pins, scan, register to
register within a domain, and ports held against their minimum delay) at SS,
TT and FF in both modes.

The flow repairs hold at the ECO, on extracted wires, and only the ends that
miss its margin. The delay cells are free to hold repair alone. Setup repair
at the tree stage and at global route also mends the hold misses that it
finds, with buffers (231 cells in run R20, against 1,397 at the ECO). The
global routes read the mclk-cclk paths up to 20 ps shorter than the extracted
wires do (run R18), and a repair at the tree stage took 2,457 hold cells
against 1,975 at the ECO alone (run R19). On the paths that needed hold cells
in R8, the routed extraction read up to 7.3 ps more hold slack than sign-off's
in the functional mode at FF (run R11), and a tier input read 6.7 ps more in
the shift mode (run R20), so the ECO's margin is 8 ps in both modes, on top of
the 8 ps hold uncertainty. Release 1.0 (R14), whose repair also padded ends
that met hold, had 7,761 hold cells, 4.54% of its standard-cell area.

Power grid
==========

The grid has the layers given in the following table. Signals stay on M1 to
M7, and M8 and M9 lie over the L only. Pitches are those of one net, and the
two nets' straps sit side by side.

=====  ==========  ==========  ===============  ====================================
Layer  Direction   Width (µm)  Pitch (µm)       Role
=====  ==========  ==========  ===============  ====================================
M1/M2  horizontal  0.018       0.54             cell rails on every row
M5     vertical    0.12        10.656           core straps fed by the rails
M5     vertical    0.12        a quarter of     four straps over each macro, on its
                               the macro width  M4 supply pins
M6     horizontal  0.288       9.088            straps
M6     horizontal  0.544       2.272            over each 32x46 and 64x64 macro,
                                                joined to the M7 straps over them
M7     vertical    0.544       23.92            one under each M9 strap, joining M6
                                                to M8
M7     vertical    0.544       one pair         in the channel between the cache
                                                block and the in-flight column
M8     horizontal  1.6         9.088            one pair centred on each M6 pair
M9     vertical    1.6         23.92            straps that carry the feed points,
                                                one pair over the in-flight column
=====  ==========  ==========  ===============  ====================================

Derivation
----------

The eight 3 mW macros form two hot regions. The page buffers put 12 mW over
6,224 µm² (1.9 W/mm²), and the cache block puts 12 mW over 2,809 µm²
(4.3 W/mm²) next to the pipeline. Strap pitch and feed points are derived from
the cache block, the denser of the two, and applied over the whole L. The
static analysis runs at TT, so the limit is 3% of 0.7 V, 21 mV on each rail.
The cache block draws 17.1 mA, or 6.1 µA/µm².

Each level carries the current of its own share of the area to the level
above and is fed from both ends of a span s, so it drops J w R s² / 8 for a
share of width w and a resistance R per micrometre of strap. The four levels
(rails, M5, M6, M9) take a quarter of the limit each, 5.25 mV. Each span is
solved for that drop and rounded down to the layer's track pitch, as given in
the following table. The rails are M1 and M2 in parallel. M5 and M6 use the
platform's RC values (19.3 and 11.9 Ω/µm at minimum width), and M9 is taken
at 0.4 Ω/sq.

=====================  ==============  ===========  ===============================
Level                  Share (µm)      R (Ω/µm)     Span (µm)
=====================  ==============  ===========  ===============================
Rails, M1 and M2       0.54            27.9         21.36, the M5 pitch
M5 straps              21.36           3.86         9.088, the M6 pitch
M6 straps              9.088           1.32         23.92, the M9 pitch
M9 straps              23.92           0.25         33.9, the feed pitch
=====================  ==============  ===========  ===============================

M6 cannot be stacked straight up to M9, because the stack's M7 pad takes the
width of the M9 strap and breaks the deck's M7 width rule. Each M9 strap
therefore has an M7 strap of 0.544 µm, the widest M7 width, centred under it.
V6 joins M6 to M7 where they cross, V7 joins M7 to M8, and V8 joins M8 to M9,
so M6 reaches M9 only where an M8 strap crosses the M7 strap. The current of
one M6 strap runs along M7 from the M6 strap to the nearest M8 strap. Each M6
strap brings J times one M6 pitch times one M9 pitch to each M7 strap,
1.33 mA, and M7 has 0.74 Ω/µm at 0.401 Ω/sq, so a run of d micrometres drops
0.98 d mV. The M7 run is a fifth level in series with the four above, and the
limit holds no budget for it. It is kept short instead. M8 carries no
signals, so it runs at the M6 pitch with each pair centred on an M6 pair, and
d is 1.1 µm, a drop of 1.1 mV. With M8 at two M6 pitches the run was 4.5 µm
and dropped 4.4 mV.

The core M6 straps end at the macro grids of the in-flight column, so the M7
pair over the column takes no current from the cache block. The east way
(``u_way3``) was then fed from its west side only. One more M7 pair stands in
the 4.3 µm channel between the cache block and the column. The M7 straps block
the share of M7 track length given in the following table, out of 588,850 µm
of track over the L.

===============================  ======  ==================
Grid                             Straps  M7 track blocked
===============================  ======  ==================
M7 under the M9 straps only      22      32,452 µm, 5.5%
With the channel pair            24      36,594 µm, 6.2%
===============================  ======  ==================

The rule spends the whole limit on the strap levels, so it is checked over
the cache block with the via drops and the crowding of current near each feed
point included. That estimate takes the M8 and M9 mesh as a sheet of
5.2 Ω/sq fed at points 23.92 by 33.9 µm apart with a contact radius of 1 µm,
and the platform's via resistances (8.2, 8.2 and 6.3 Ω a cut for V6 to V8,
11.8 Ω for V4 and V5). Its figures are given in the following table.

=======================================  ========
Level over the cache block               Drop
=======================================  ========
M5 macro straps between M6 straps        1.0 mV
M6 straps between M7 straps              5.2 mV
M7 runs from M6 to M8                    1.1 mV
M8 and M9 mesh around the feed points    9.3 mV
Vias V4 to V8                            2.7 mV
Total                                    19.3 mV
=======================================  ========

The total is 2.8% of the supply. Sign-off loads each cache way with 6.4 mW
at the workload's activity, about twice the 3 mW taken here, so its readings
and not this estimate decide the grid.

Sign-off's readings of the grid are given in the following table. The first
grid as derived above read 14.3% on VDD, from three faults of the drawn grid.
An M6 strap next to a wide M8 strap got no via stack to M9, because the
stack's M8 pad had no room, and the in-flight column's macros hung on such
straps. The last VDD strap stopped 16 µm short of the notch edge. Rails ending
at a macro keep-out are fed from one side only, which quadruples their drop.
The grid then put M8 at two M6 pitches with each pair centred between two M6
pairs, centred one M9 pair on the in-flight column, gave the small macros
their own M6 straps, and halved the M5 pitch (run R6 of the run records). The
M7 straps under the M9 straps then cleared the deck (run R7), but their runs
from M6 to M8 held half of the drop at the cache ways. With the M7 resistance
set to zero, the same analysis read 2.00% on VDD and 1.92% on VSS, and no
other layer moved the drop as far (M9 came next, at 2.31% and 2.54%).

=============================================  ========  ========
Grid                                           VDD       VSS
=============================================  ========  ========
Stacks from M6 to M9, faults above (R5)        14.27%    14.14%
Stacks from M6 to M9 (R6)                      2.11%     2.31%
M7 straps, M8 at two M6 pitches (R8)           3.77%     3.71%
M7 straps, M8 at the M6 pitch, channel pair    1.99%     2.35%
The same grid in the final layout (R15)        2.00%     2.35%
=============================================  ========  ========

The fourth row is sign-off's ir check on a layout built with this grid from
the pin placement of R8, with the netlist and workload of R8 (100.2 mW, run
R10). Both rails are worst at the west middle way (``u_way1``), at 13.9 mV
and 16.4 mV. In the final layout (100.4 mW) VDD is worst at a macro clock
buffer beside the in-flight column, at 14.0 mV, and VSS at ``u_way1``, at
16.4 mV.
Sign-off's drc check passed on its 107 windows, and the deck found no marker
outside the rules that stock blocks break on windows over the channel pair
and the in-flight column.

Feed points
-----------

The feed points are assumed bumps on each M9 strap of each net. Along a strap
they split its length into equal spans of at most 33.9 µm, centred, so no strap
end overhangs its last bump. That gives 51 points a net, six on each long strap
of the upper arm and three on each strap of the south band. They are given to
sign-off as the sources of each net, and the power grid script writes their
list from the final grid.

Throughput
==========

One lookup per mclk cycle moves 64 bytes at 1.2 GHz, 76.8 GB/s, which is the
peak of the two DDR5-4800 channels. The host can offer one header per hclk
cycle, 64 GB/s, which is below the lookup capacity. Two testbench runs
therefore measure throughput, as given in the following table.

============  =====================  ============================  ================================
Run           Clocks                 Traffic                       Figure
============  =====================  ============================  ================================
``workload``  as specified           host at full rate over both   ``mem_gbps``, 64-byte transfers
                                     tiers, migrations running,    on both tier request channels
                                     memory ready every cycle      per second, and ``host_gbps``,
                                                                   host requests per second times
                                                                   64 bytes
``capacity``  hclk at 1.25 GHz,      warm cache, hits only, no     ``lookup_gbps``, 76.8 times the
              others as specified    migration, memory ready       host requests leaving both tiers
                                     every cycle                   per mclk cycle over a steady
                                                                   window of at least 2,000 cycles
============  =====================  ============================  ================================

The specification's limits require ``lookup_gbps`` of at least 76.8, which
only a pipeline without bubbles reaches. The ``workload`` run also gives the
activity for power.

At the 5200 grade one lookup per mclk cycle is 83.2 GB/s. The bench states
its figure as lookups per mclk cycle times 76.8 GB/s at whatever period it
runs, so one lookup a cycle still reads 76.8, and the 5200 limits record
the grade's capacity as that figure times 1.3 / 1.2. At 769.23 ps an hclk of
1.25 GHz offers only 0.962 headers a cycle, so the 5200 grade's
``capacity`` run takes hclk at 710.06 ps (13 hclk periods to 12 of mclk).

Power
=====

Power is the sign-off power check's figure at TT on the ``workload`` run. The
check adds the per-macro power of the Memories table (3 mW for each 256x64 and
64x256 macro, 1 mW for each other macro, 27.0 mW for the 11 macros) to each
macro's Liberty power, so the macro group counts the macros twice, once from
their views and once from the table. The internal, switching and leakage
figures come from the views alone. The macro views are typical only, so every
macro figure is an estimate.

The following table gives the power by group, in milliwatts.

======================  =================  =================
Group                   Release 1.0 (R16)  Release 1.1 (R21)
======================  =================  =================
Macros, views           42.1               23.1
Macros, table           27.0               27.0
Sequential              18.7               18.6
Clock                   8.7                8.3
Combinational           3.9                3.8
Total                   100.4              80.7
Internal                61.2               43.3
Switching               10.7               8.9
Leakage                 1.5                1.5
======================  =================  =================

The following table gives the power by unit from the check's instance table
(``scripts/power_units.py``), in milliwatts, without the Memories table's
27.0 mW. Cells that synthesis left without a unit's name are under other.

=======================  ===============  ===============
Unit                     1.0 (R16)        1.1 (R21)
=======================  ===============  ===============
copier                   16.47            6.89
in-flight table          15.01            8.64
remap cache              14.96            11.98
clock tree               8.69             8.19
port arbiter             6.24             6.09
repair and port buffers  2.16             2.22
lookup                   1.86             1.87
hold queue               1.78             1.78
other                    1.77             1.57
registers                1.68             1.68
miss queue               1.45             1.45
request FIFO             1.35             1.35
sum                      73.41            53.71
=======================  ===============  ===============

Release 2.1 change record
=========================

Release 2.1 makes ``CACHE_ERRORS`` clearable by a write and reads 0x504D_0003
from ``ID`` (interface specification, Clearing ``CACHE_ERRORS``). It is a
metal-only change on the layout of release 2.0: 20 of the 1,800 spare cells
are joined to the logic, no cell is added, removed, moved or resized, and the
wires of M6 and above are unchanged. The RTL change is a patch on release
2.0's sources, and the patched RTL, synthesized alone, is the reference to
which the changed layout is proved equal. The figures below come from run
R37.

Function on spares
------------------

The first mapping followed the rule of ``ERR_STATUS`` and kept the events of
the clearing cycle. The decoded write gated every input of the two saturating
adders, so that a count started from zero in the write's first mclk cycle.
It took 65 spare cells in 7 groups, and 115 of its 204 new connections were
longer than the reach, because the counters and the AXI slave lie in the west
pin band, where no group stands (see Reach and pitch). Routed, the path from
the AXI slave's cclk registers through the decode, the gating and the
adders' carry chain missed setup at SS by 736.2 ps at 1.3 GHz on all 32 count
registers (run R36). No spare mapping can recover that much, because the
existing decode alone reaches the first spare at 474 ps of the 668 ps that
the path has.

Release 2.1 therefore registers the decoded write in a spare flop in the
write's first mclk cycle, and the flop forces the counters' synchronous
reset in the second. The cone comparison of the patched RTL's synthesis
with release 2.0's (``scripts/eco_cones.py``) finds one new register,
``errors_clear``, and 33 changed ones, ``axi_rdata[0]`` and the 32 count
registers. Their resynthesized cones hold 273 cells, which the mapping
replaces by the gates below, with the release's logic kept wherever it
already computes a needed term. The clear then loses the events registered in the
write's two mclk cycles, which the interface specification states. The
logic is given in the following table. Every gate is a x1 RVT spare, the
two-input functions use the complex gates with joined inputs, and the AND is
an ``AO22`` with its second pair left on the tie.

==========================  ===========  =====================  ==============================================
Output net                  Function     Spare cell             Inputs
==========================  ===========  =====================  ==============================================
``eco2_decode_low_n``       NAND2        ``spare_052_nand_0``   write word bits 3:0 = 0101, bits 7:4 = 0010
``eco2_decode_high_n``      NAND2        ``spare_052_oai21_0``  word bits 9:8 = 00, write valid with
                                                                ``wstrb[0]``
``eco2_decode``             NOR2         ``spare_052_nor_0``    the two above
``eco2_request_n``          NAND2        ``spare_052_oai21_1``  decode, ``eco2_errors_clear_n``
``eco2_request``            INV          ``spare_052_inv_0``    ``eco2_request_n``
``eco2_errors_clear_n``     flop (QN)    ``spare_052_flop_0``   D ``eco2_request``, CLK mclk leaf net 32
``eco2_errors_clear``       INV          ``spare_052_inv_1``    ``eco2_errors_clear_n``
``eco2_errors_clear_052``   BUF          ``spare_052_buf_0``    ``eco2_errors_clear``
``eco2_errors_clear_053``   BUF          ``spare_053_buf_0``    ``eco2_errors_clear``
``eco2_second_stage_0``     NAND2        ``spare_052_oai22_0``  reset tree ``net8142``, ``eco2_errors_clear_n``
``eco2_second_stage_1`` to  NOR2         group 052: ``aoi21``   reset tree ``net8167`` or ``net8145``, the
``eco2_second_stage_8``                  0, 1, ``aoi22`` 0, 1;  group's ``eco2_errors_clear`` buffer
                                         group 053: ``nor`` 0,
                                         ``aoi21`` 0, 1,
                                         ``aoi22`` 0
``eco2_read_id_n``          INV          ``spare_052_inv_2``    read address word 0
``eco2_term_b_id``          AND2         ``spare_052_mux_0``    input B of the read data bit 0 AND5,
                                                                ``eco2_read_id_n``
==========================  ===========  =====================  ==============================================

The decode's inputs are existing nets, found in the release's netlist by
their function (the ECO stages' mapping script searches every net for an
AND of the named register literals). The synchronous reset reaches the 32
count registers over nine groups of loads on six nets of its buffer tree,
and each group of at most six loads moves to a gate that forces the reset
while ``eco2_errors_clear`` is high. Each gate takes the reset from the
carrier of the other polarity that costs the least wire, load against the
carrier's drive, and depth in the buffer tree, and that is neither routed
above M5 nor a port's net, so the forcing gates take it from ``net8142``,
``net8167`` and ``net8145``. Read data bit 0 is the complement of an AND5
whose input B has 175.6 ps of slack at SS, so the ``ID`` read joins there
and keeps off the late inputs. The register ``clear_seen`` of ``ERR_STATUS``
is unchanged, and no cell of the release is left without a load, since every
net that gives up loads keeps others.

Changed nets
------------

A net counts as changed when a pin joins or leaves it, so its wires are
routed again: the 20 new nets, the 14 existing nets that gain or lose pins
(seven of the reset's buffer tree, the four write decode inputs, the read
address decode, the AND5's input B and the mclk leaf net 32), and the tie
nets of groups 052 and 053. That gives 36 nets, and the sign-off goal allows
twice as many. A first whole check of this mapping took ``net8105`` as a
carrier, whose wires reached M6 and M7, and its route below M6 failed the
frozen check (R37), so the mapping script now keeps off every net routed
above the change's top layer. The nets are given in the following table, with their routed
length, their loads, the wire delay to the latest load at SS and the worst
slack through them at SS (setup) at both grades and at FF (hold). The reach
of a spare is 25.7 µm of distance and 77 ps of wire (see Reach and pitch).

==============================  ===========  =====  =========  =========  =========  ========
Net                             Length (µm)  Loads  Wire (ps)  Setup SS   Setup SS   Hold FF
                                                               1.3 GHz    1.2 GHz
==============================  ===========  =====  =========  =========  =========  ========
``eco2_decode_low_n``           0.1          1      0.1        289.5      353.6      40.1
``eco2_decode_high_n``          1.5          1      0.1        222.8      286.9      37.4
``eco2_decode``                 1.4          1      0.1        222.8      286.9      37.4
``eco2_request_n``              3.0          1      0.2        222.8      286.9      37.4
``eco2_request``                6.3          1      0.4        222.8      286.9      37.4
``eco2_errors_clear_n``         7.5          5      1.1        279.6      343.7      55.6
``eco2_errors_clear``           16.2         2      1.6        279.6      343.7      114.5
``eco2_errors_clear_052``       3.4          8      0.8        279.6      343.7      115.6
``eco2_errors_clear_053``       3.0          7      0.6        289.0      353.1      114.5
``eco2_second_stage_0_high``    16.3         2      1.6        145.4      209.5      68.1
``eco2_second_stage_1_low``     25.9         5      4.1        179.0      243.1      115.6
``eco2_second_stage_2_low``     30.1         6      4.6        185.4      249.5      118.2
``eco2_second_stage_3_low``     31.7         6      5.8        149.5      213.6      117.0
``eco2_second_stage_4_low``     30.1         1      2.7        200.0      264.1      116.9
``eco2_second_stage_5_low``     27.5         4      3.7        185.8      249.9      119.2
``eco2_second_stage_6_low``     30.6         4      4.1        173.2      237.3      117.3
``eco2_second_stage_7_low``     29.5         5      3.3        179.6      243.7      114.5
``eco2_second_stage_8_low``     28.7         2      2.6        168.2      232.3      119.7
``eco2_read_id_n``              5.3          1      0.2        886.3      1014.5     191.7
``eco2_term_b_id``              45.3         1      6.3        175.6      239.7      133.5
write word bits 3:0             10.9         3      1.1        289.5      353.6      40.1
write word bits 7:4             12.7         3      1.1        326.4      390.5      45.7
write word bits 9:8             18.3         13     3.6        220.0      284.1      35.2
write valid with ``wstrb[0]``   6.5          6      0.6        222.8      286.9      72.6
read address word 0             44.8         9      5.8        886.3      1014.5     111.1
AND5 input B                    27.6         1      2.1        175.6      239.7      133.5
mclk leaf net 32                63.2         50     5.5        46.3       110.4      20.9
reset tree ``net11043``         43.6         12     9.9        168.3      232.4      172.0
reset tree ``net11300``         28.2         13     4.5        125.7      189.8      205.2
reset tree ``net8136``          30.8         13     5.6        94.7       158.8      218.0
reset tree ``net8141``          11.5         16     3.2        164.9      229.0      179.8
reset tree ``net8142``          22.2         8      2.3        125.7      189.8      184.5
reset tree ``net8145``          38.7         7      6.3        136.0      200.1      162.2
reset tree ``net8167``          39.6         13     7.4        63.8       127.9      177.0
tie nets of groups 052, 053     7.0, 7.5     7, 30  none       none       none       none
==============================  ===========  =====  =========  =========  =========  ========

Seventeen nets are longer than 25.7 µm, because group 052, the nearest group
to the west pin band, lies 10 to 30 µm from the logic that it joins, and
group 053 15 µm further east. No wire delay comes near the 77 ps of the
reach: the largest is 9.9 ps, on the reset tree's ``net11043``, whose worst
path keeps 168.3 ps of slack at SS at 1.3 GHz. The lengths of the existing
nets are their whole routed lengths after the change, not only the added
wire. The worst path through a changed net keeps 46.3 ps at SS at 1.3 GHz,
a path of the release through mclk leaf net 32 that the flop does not
change, and the worst through the reset tree 63.8 ps, through ``net8167``,
which now feeds six forcing gates.

Spares and layers
-----------------

Group 052 gives 16 cells (one ``NAND2``, ``NOR2``, ``AO22``, flop, ``OAI22``
and buffer, two ``OAI21``, ``AOI21`` and ``AOI22``, and three inverters),
and group 053 four (one ``NOR2``, ``AOI22`` and buffer, two ``AOI21``).
1,680 spare cells are left: 575 in 35 groups in the south-west quadrant of
the die, 595 in 35 groups in the south-east and 510 in 30 groups in the
north-west (the notch takes the north-east). Every group but 052 and 053 is
whole. Group 052 keeps one inverter, one ``OAI22`` and its tie, and group
053 all but the four cells above.

The changed nets are routed on M2 to M5, with vias V1 to V4. Their V1 vias
also place M1 landing shapes on the cell pins, so the masks that change are
M1 to M5 and V1 to V4. M6 to M9, V5 to V8 and every cell layer are
unchanged, which sign-off's frozen check shows for V5, M6, V6, M7, V7, M8,
V8 and M9.

The spare flop is clocked by mclk leaf net 32, whose buffer lies 10.7 µm
from group 052 and whose wires stay below M6, so the net is routed again on
M2 to M5 with the flop as its 50th load. The flop is not on a scan chain,
so scan does not control or observe it, its decode or the forcing gates
(integration notes, Spare cells).

Derivative with 64 in-flight migrations
=======================================

The derivative ``norwood_pme_m64`` (release 3.0) is the expander's large part,
for systems that keep more page moves in flight. It is the same block with
``MIGRATIONS`` at 64, the top of the accepted range, and it has release 2.1's
function and register map exactly. ``ID`` reads 0x504D_0003, as in release
2.1, and ``CONFIG`` reads 0x0010_0840, whose bits 7:0 give the 64 slots, so
one interface specification and one driver serve both parts. The derivative
is built for the 4800 grade only and is signed off as a level of its own,
``norwood_pme_m64``. Its ports, clocks, modes, port prefixes, budgets and pin
sides are the base part's. The differences are given in the following table.

=====================  ==================================  ==================================
Item                   Base part (releases 2.0 and 2.1)    Derivative (release 3.0)
=====================  ==================================  ==================================
Top module and cell    ``norwood_pme``                     ``norwood_pme_m64``
``MIGRATIONS``         16                                  64
``ID``                 0x504D_0002 (2.0), 0x504D_0003      0x504D_0003
                       (2.1)
``CONFIG``             0x0010_0810                         0x0010_0840
Speed grades           4800 and 5200                       4800
Descriptor macros      2 x ``fakeram_32x46``               4 x ``fakeram_32x46``, banked by
                                                           slot bit 5
Macros                 11                                  13
CAM page register      the L1 register                     the L1 register, and a copy of the
                                                           L1 and the L2 page for each group
                                                           of 16 slots
Context match          encoded match index                 one-hot match vector
Outline                derived from the base part's        derived by the same rule from
                       frozen netlist                      release 3.0's netlist, and frozen
=====================  ==================================  ==================================

Sources
-------

The derivative's sources are the project's RTL, which holds release 2.1's
function and the mends of release 2.2, with ``MIGRATIONS`` at 64 and the top
renamed. ``make m64-src`` builds this copy in a folder of its own, and the
copy's own make targets then run at the 4800 grade (``make m64-synth`` for
synthesis).

The base part is built from the same sources at 16 slots. A generate block
is a naming scope of its own, so the base part's instances stay at module
scope, and the derivative's
additions sit in two named generate blocks of the in-flight table,
``gen_upper_bank`` and ``gen_wide_cam``, which are empty up to 32 slots. Each
choice between a base term and a derivative term is a constant select
(``BANKED`` and ``WIDE_CAM``, both set above 32 slots), which synthesis
removes at 16 slots.

Memories
--------

Descriptor bodies need 64 rows, which the 32-row macro lacks. Each of the two
46-bit words (source, and destination with cookie) is therefore banked over
two ``fakeram_32x46`` by slot bit 5. The base part's ``u_source`` and
``u_target`` hold slots 0 to 31, and a second pair of the same names in
``gen_upper_bank`` holds slots 32 to 63, each slot at row slot[4:0]. Four
32x46 macros take 272 µm², against 315 µm² for four ``fakeram7_64x25``, and
they keep the base part's wrapper, free-running clock, pin edge and hold
timing. The copied bitmap already has 64 rows. The 13 macros are listed in
the following table with the power that the static IR analysis assumes for
each.

=================  =====================  =====  ===============  =====
Use                Macro                  Count  Size (µm)        mW
=================  =====================  =====  ===============  =====
Cache ways         ``fakeram_256x64``     4      16.72 x 42.00    3
Page buffers       ``fakeram7_64x256``    4      33.25 x 46.80    3
Copied bitmaps     ``fakeregfile_64x64``  1      8.36 x 28.00     1
Descriptors        ``fakeram_32x46``      4      6.08 x 11.20     1
=================  =====================  =====  ===============  =====

The macros cover 9,539.8 µm², which is 136.2 µm² more than the base part's,
and the assumed power sums to 29 mW. The word layouts and the parity rule are
the base part's (see Descriptors).

The descriptor access is decided at L1 and registered, so the enable, the
write enable and the slot drive the macro pins from flops during L2. The
upper bank is enabled by the registered enable with slot bit 5 set, and the
lower bank by the same enable with the bit clear. Both banks share the write
enable, the row and the write data, and a macro writes only while it is
enabled, so a ``migrate`` writes the bank of its slot alone. Slot bit 5 is
also registered (``read_upper``) at the edge at which the macros take the
address, and during L3 it selects the word of the bank that was read. Read
data is valid only in the cycle after an access, so the select and the word
always belong to the same access. The parity check at L3 covers both words
of the selected bank, and the idle bank's output, which is undefined after a
cycle without access, is never used. A test of the parity check must flip a
bit in each bank.

Size
----

The plan scaled the first synthesis, 53,824 cells at 16 slots and 58,230 at
32, by about 275 cells a slot and estimated the derivative at 67,000 cells.
The locked limits set a ceiling of 134,000 cells, twice that estimate. The
derivative is synthesized flat at the slow corner at 833.33 ps, with every
register kept under its RTL name, as the base part is. Release 2.1's sources
at 16 slots were synthesized in the same way for comparison. The counts of
the derivative's frozen netlist, which R38 placed and R39 took to GDS, are
given in the following table.

=====================================  ===========  ===========  ===========
Item                                   Plan         16 slots     64 slots
=====================================  ===========  ===========  ===========
Cells                                  67,000       58,597       71,174
Registers                                           14,607       17,388
Inverters                                           12,249       15,142
Macros                                 13           11           13
Standard-cell area before scan (µm²)                8,782.9      10,602.4
=====================================  ===========  ===========  ===========

The derivative has 4,174 cells (6.2%) more than the plan's estimate and uses
53.1% of the ceiling. The 48 added slots cost 12,577 cells, or 262 a slot
against the plan's 275, so the excess lies in the base that the plan scaled.
Release 2.1's sources have 58,597 cells at 16 slots, against the 53,824 of the
first synthesis. Release 2.1's own netlist, synthesized at 769.23 ps, has
58,586.

A hierarchical run of the same synthesis on the frozen RTL gives the counts
by unit in the following table. It also optimizes across the hierarchy, so
its totals differ slightly from those of the flat run. Each unit's count
includes its memory wrappers and macros.

==================  ===========  ===========  ===========
Unit                16 slots     64 slots     Change
==================  ===========  ===========  ===========
In-flight table     4,437        15,817       +11,380
Copier              4,895        6,140        +1,245
Engine, other       1,644        2,404        +760
Lookup pipeline     3,778        3,565        -213
Hold queue          4,766        4,789        +23
Miss queue          4,101        4,092        -9
Remap cache         5,186        5,108        -78
Port arbiter        16,746       16,629       -117
Registers           6,842        6,819        -23
Request FIFO        3,749        3,729        -20
Top level           1,895        1,856        -39
Total               58,039       70,948       +12,909
==================  ===========  ===========  ===========

The in-flight table takes the growth, and the copier's queue of allocated
slots, which has an entry for each slot, takes most of the rest. The other
units change only by the choices of synthesis.

In-flight table
~~~~~~~~~~~~~~~

The in-flight table's size sets the CAM region of the floorplan. Its 3,599
registers, all on mclk, are the slot flops, 64 slots of 43 bits (HPN,
pointer, live bit and parity flag) or 2,752, the 272 flops of the CAM groups
(a 34-bit copy of the L1 page and one of the L2 page in each of the four
groups) and 575 others. The size is derived as the outline is. Each flop is
counted at the size of its scan twin, 0.0729 µm² larger, and the sum is
placed at a starting utilization of 52%. The derivation is given in the
following table with the plan's estimate.

=================================  ======================  ======================
Quantity                           Plan                    Synthesis
=================================  ======================  ======================
Cells                              15,000                  15,817
Registers                          about 2,750 slot flops  3,599
Standard-cell area before scan                             2,266.8 µm²
Scan swap                                                  3,599 x 0.0729 µm²,
                                                           262.4 µm²
Standard cells after scan          2,600 µm²               2,529.2 µm²
Placement area at 52%              5,000 µm²               4,863.9 µm²
Square of that area                70 x 70 µm              69.7 x 69.7 µm
=================================  ======================  ======================

One-cycle CAM
-------------

The L1 compare of a page against every slot must finish in one cycle,
because a pointer can move every cycle. At 64 slots it is the derivative's
critical structure. ``cam_hpn`` would fan out to 64 comparators of 34 bits,
and the match vector would be reduced to a 6-bit index and compared with both
copy contexts' slots in the same cycle. Three changes in ``gen_wide_cam``,
which is empty up to 32 slots, shorten that path.

* Page register copies. Each group of 16 slots compares with its own copy of
  the L1 page register, so a register drives 16 comparators instead of 64.
  The copies are loaded from the L0 page (``cam_hpn_next``) at the edge that
  loads the L1 operation register from the same page, and neither has an
  enable or a reset. Every copy therefore holds the L1 page in every cycle.
* Local forward compare. A ``migrate`` in L2 is forwarded to the CAM when its
  page equals the L1 page. Each group also keeps the L2 page, loaded from its
  own L1 copy at every edge, and makes this compare itself, so its result no
  longer fans out from one comparator to all 64 slots. An assertion of the
  RTL checks every group's result against the compare of the L2 operation's
  page with the L1 register.
* One-hot context match. A copy context matches when the match vector's bit
  at its slot is set, in place of a compare of its slot with the encoded
  match index. At most one slot matches a page, which an assertion of the RTL
  checks, so both forms give the same result. The encoded index still feeds
  the registers of the descriptor slot and the L2 slot.

The path has about 760 ps at 833.33 ps, after 25 ps of setup uncertainty and
5% OCV. The plan's estimate of the path, with 22 ps for each gate level, is
given in the following table.

=============================================  ========
Stage                                          ps
=============================================  ========
Clock to output of the page register           60
Fanout buffering over a 70 µm region           90
Compare, 4 gate levels                         88
Match reduction, 3 gate levels                 66
Context compare, 2 gate levels                 44
Wire                                           70
Total                                          418
=============================================  ========

The copies cut the fanout that the buffering term covers, the local forward
compare keeps the L2 page's compare out of that fanout, and the one-hot
match removes the encoding from the path to the context registers. The
free-slot search, the 64-way pointer multiplexer and the HPN read at L2 are
registered at both ends. Synthesis's estimate of the layout gives the latest
CAM path of the frozen netlist, from a page register copy through the compare
and the match OR to the descriptor enable register, 14.7 ps of slack. In that
estimate each copy is a x1 flop that drives 18 pins before any repair, with
189 ps of clock to output. Synthesis sizes the cells only until the estimate
is met, so the figure is not the path's margin.

The placed timing of these paths decides (Norwood-PME design review, row
DV-3). It is given at SS in the following table for the placements of R38.
The worst CAM path of each placement runs from the L1 page register or one of
its copies into the in-flight table's registers.

==========================================================  ==================
Placement                                                   Worst CAM path
==========================================================  ==================
Copies and one-hot context match, before the freeze (P3)    -36.0 ps
Frozen RTL, no CAM region (P5)                              -18.3 ps
Frozen RTL with the CAM region (P9, the second full pass)   +64.6 ps
Compact region beside the pipeline strip (the third pass)   +40.3 ps
==========================================================  ==================

With the CAM region the worst CAM path runs from a copy to the context match
register of copy context 0 and arrives at 700.9 ps of the 765.5 ps required
in P9. In the third pass's placement (R41) the worst CAM path runs from a
copy in group 2 (``hpn_copy[2][26]``) to the context match register of copy
context 0 through 17 placed cells, arrives at 725.0 ps and meets by 40.3 ps.
The placed distances replace the estimate's wire term: the cells of that path
lie 99.0 µm apart along it, counted from cell to cell in x and y, against the
estimate's 70 µm over a 70 µm region, in a region of 65.0 x 79.4 µm. The
placed arrival of 725.0 ps (ideal clocks) stands against the estimate's
418 ps, so the estimate is not a bound and the placed timing decides.

Clocks, scan and power grid
---------------------------

The derivative runs at the 4800 grade only, with the clocks of the Clocks and
modes section at their 4800 periods (mclk 833.33 ps, cclk 1666.67 ps, hclk
1000 ps and scan_clk 10 ns). Its clock structure is the base part's, with a
mux at each root, the tier port gates on a branch level and the macro clock
pins in the window set at FF (see Macro clocks). The two added descriptor
macros keep a free-running clock, as the base pair does, and take it in the
same window. Every added register is on mclk.

Scan has 8 chains, balanced to within one flop and stitched by placement,
with a lockup latch at every change of domain. The frozen netlist has 17,388
registers. The 27 registers of the reset synchronizers and the first stages
of the other synchronizers stay out of the chains. In the final stitch of the
second full pass (R40) the other 17,361 flops make one chain of 2,171 and
seven of 2,170, with 17 lockup latches, two in each chain and three in
chain 7 (integration notes, Derivative ``norwood_pme_m64``). The third full
pass (R41) stitches its placement into chains of the same lengths with the
same 17 lockup latches.

The power grid follows the base part's rule over the larger box (see Power
grid). The cache block and the page buffers are the same macros at the same
power, so the strap pitches and the 33.9 µm feed pitch that the cache block
sets still hold. The grid of the second full pass (R40) has the pitches given
in the following table, each of one net.

=====  ==========  ===========  ============================================
Layer  Direction   Pitch (µm)   Straps
=====  ==========  ===========  ============================================
M5     vertical    10.656       core straps fed by the rails
M6     horizontal  9.088        straps
M7     vertical    23.92        one under each M9 strap, and one pair at
                                x = 101.188 µm in the channel between the
                                cache block and the descriptor column
M8     horizontal  9.088        one pair centred on each M6 pair
M9     vertical    23.92        12 straps, six over the upper arm and six
                                over the south band
=====  ==========  ===========  ============================================

The feed points split each M9 strap into equal spans of at most 33.9 µm,
centred, which gives six points on each strap of the upper arm and three on
each strap of the south band, 54 a net. Sign-off takes them as the sources of
VDD and VSS, and the integration notes give their positions. M8 and M9 lie
over the L only, and the limit is 3% on each rail. Sign-off of the second
full pass (R40) reads 2.27% on VDD and 2.49% on VSS at 96.50 mW, so the base
part's pitches serve the larger box. The CAM region is the derivative's one
new dense area. In R40 its cells draw 8.05 mW at TT over its 5,001.1 µm²,
1.61 W/mm², and its densest square of one M9 pitch draws 2.31 W/mm², both
below the cache block's 4.3 W/mm². The cache block therefore still sets the
pitches (integration notes, Derivative ``norwood_pme_m64``, Power and IR
drop).

Floorplan and outline
---------------------

The outline keeps the base part's shape, a 3:2 bounding box without its
northeast quarter, where the link layer's retry buffer sits. It is derived
by the base part's rule (see Outline) from the derivative's own frozen
netlist. The L holds the standard cells, each flop counted at the size of its
scan twin, and the 13 macros at a starting utilization of 52%. The box is
4/3 of the L, half of it is rounded to whole rows of 0.27 µm and sites of
0.054 µm, which keeps the notch corner on the grid, and the die adds 2.16 µm
on every side. The derivation is given in the following table for the plan's
areas and for the frozen netlist. The frozen netlist's outline is that of
R38's placements P5 and P9 and of both full passes (R39 and R40).

==============================  ==================================  ==================================
Quantity                        Plan                                Frozen netlist
==============================  ==================================  ==================================
Standard cells after scan       about 2,400 µm² above the base      11,869.4 µm²
                                part's
Macros                          about 9,540 µm²                     9,539.8 µm²
L at 52%                        about 41,000 µm²                    21,409.2 / 0.52 = 41,172 µm²
Box, 4/3 of the L                                                   54,896 µm², 287.0 x 191.3 µm
Half height on whole rows                                           354 rows of 0.27 µm, 95.58 µm
Half width holding the area                                         2,659 sites of 0.054 µm, 143.59 µm
Core box                                                            287.17 x 191.16 µm
L area, utilization                                                 41,172 µm², 52.00%
Die margin                      2.16 µm on every side               2.16 µm on every side
Die box                         near 289 x 195 µm, 56,300 µm²       291.49 x 195.48 µm, 56,980.9 µm²
==============================  ==================================  ==================================

The standard cells are 10,602.4 µm² before scan. Of the 17,388 flops, 17,380
are counted at their scan twin, 0.0729 µm² larger, which adds 1,267.0 µm².
The eight flops of the reset synchronizers have no twin and are counted at
their own size. The notch starts at (145.746, 97.740) µm in the core and at
(147.906, 99.900) µm in the die.

The outline was frozen with the derivative's RTL. The die box of 56,980.9 µm²
is held by the goal on the die area in the derivative's locked limits
(at most 57,000 µm²). The box is 19.76 µm
wider and 12.96 µm taller than the base part's, 7,385 µm² more die, so the
derivative is not a drop-in replacement for the base part. The derivative's
floorplan derives the box from the netlist at every run, so a netlist that
grew after the freeze would grow the die and fail that goal.

The arrangement follows the base part's data flow (see Regions). The page
buffer pairs keep their places relative to the south ports. The base part's
pipeline strip along the notch's west edge, 23.77 µm wide as in the base
part, stays free of macros and of the CAM region and holds the request FIFO
beside the host pins and the hclk pin. The CAM region starts west of that
strip from the notch line, and the in-flight macros stand beside it: the
four descriptor macros in a row along its north edge, in two pairs that face
a channel of 6.48 µm each, and the copied bitmap below the inner corner,
between the notch line and the west page buffer, pins east toward the lookup's
last stage and the tier pipes. The cache block stands west of the region as
two pairs stacked one above the other, each pair facing its own channel, the
first from the notch line and the second at the north edge, 7.68 µm apart,
at least a pair's channel, since most of the north pair's nets leave through
that gap. Four ways side by side would reach 86 µm east of the register
file's strip and leave no room for a compact region beside the pipeline
strip. The region is one box of rows from the notch line to the descriptor
row, between the cache block's keep-out and the strip, given in the following
table. It is sized from the in-flight table, whose cells take 4,863.9 µm² at
52% (see In-flight table).

=======================================  ==================  ==================  ==========
Box                                      x (µm)              y (µm)              Area (µm²)
=======================================  ==================  ==================  ==========
From the strip's corner at the notch     56.970 to 121.932   97.740 to 177.120   5,156.7
line west to the cache block, north to
the descriptor row (65.0 x 79.4 µm)
=======================================  ==================  ==================  ==========

The region's members are the table's registers and the logic cells of their
data cones whose loads all stay in the table, found by connectivity, 15,792
cells and 2,534.9 µm², 49.2% of the region. The request FIFO's 1,086
registers (storage, pointers, synchronizers and the read side's head,
394.6 µm²) are seeded in the strip the same way. Both regions hold their
members through the first placement and are released before the timed
placement, because the placer keeps every other cell out of a region. The
FIFO's read side therefore lies in the strip beside the CAM region's east
edge, as in the base part, while the lookup's L1 to L3 registers spread
toward the units they feed, as they do in the base part, whose strip holds
92 of its 1,044 lookup registers. The floorplan check reports the regions
after global placement. Its figures for the placement of the third full pass
(R41) are given in the following table, beside those of the second (R40).

=============================================  ============================  ============================
Figure                                         R40 (P9)                      R41
=============================================  ============================  ============================
CAM region                                     5,001.1 µm² in 3 boxes,       5,156.7 µm², one box of
                                               78.6 x 95.6 µm                65.0 x 79.4 µm
Cells placed in the region                     2,802.5 µm²                   2,959.3 µm²
Density                                        56.0%                         57.4%
In-flight table flops inside                   3,145 of 3,599, 87.4%         3,234 of 3,599, 89.9%
FIFO storage flops, box (µm)                   x 6.5 to 213.5, y 69.4 to     x 124.3 to 145.6, y 99.4 to
                                               99.4                          163.9
FIFO pointers and synchronizers, farthest      135.8 µm                      37.5 µm
from a host pin
Utilization over the L                         52.00%, at most 55%           52.00%, at most 55%
=============================================  ============================  ============================

Pins keep the base part's edges and layers, and their positions follow the
base part's rule over the larger box (integration notes, Derivative
``norwood_pme_m64``). Spare cell groups follow the base rule on a 15 µm grid,
clear of the keep-outs. The check counts 122 groups in R41, 2,196 cells and
236.58 µm², 1.84% of the standard-cell area, with no grid node clear of the
keep-outs left without its group.

Sign-off
--------

The level ``norwood_pme_m64`` has its own sign-off configuration with locked
limits. They hold the 4800 grade's clocks and uncertainties, the port budgets,
the corners, the 3% IR-drop limit, M7 as the top signal layer, the lookup goal
of 76.8 GB/s, the ceiling of 134,000 cells and the base part's table of macro
power. The frozen outline adds a goal on the die area of at most 57,000 µm².
The configuration reads the derivative's copy of the sources and its
netlist and layout in that copy's build.

Known limitations
=================

Descriptor parity detects a word with an odd number of flipped bits and
corrects nothing. A corrupted source or destination still sends the copy and
the requests routed by the slot to a wrong frame, and a corrupted destination
or cookie still reaches the table and the completion. Software learns of it
from status PARITY and ``ERR_STATUS``, and must repair the page and its table
entry itself. A descriptor read that no operation uses is not checked.

``CACHE_ERRORS`` counts reads of failing ways, not failing words. A corrupted
word is counted at every read of its set until a write replaces it, and a
faulty macro bit is counted again after each rewrite, so the count grows with the
traffic to that set. Up to release 2.0 software could not clear the counter and
took the difference of two reads, which means nothing once a field has
saturated. From release 2.1 a write clears it (interface specification,
Clearing ``CACHE_ERRORS``). Events counted between software's last read and
its clear are cleared with the rest, as for any counter cleared by a write,
and the events registered in the write's own two mclk cycles are lost,
unlike those of ``ERR_STATUS`` (see Release 2.1 change record).

Releases
========

The releases of the block are given in the following table. Software tells
release 1.2 from the earlier releases, and release 2.1 from release 2.0, by
``ID``. It tells the derivative from release 2.1 by ``CONFIG`` bits 7:0.

=======  ===========  ==========================================================
Release  ``ID``       Change
=======  ===========  ==========================================================
1.0      0x504D_0001  first release
1.1      0x504D_0001  access clock gates on the cache way, page buffer and
                      copied bitmap macros, recovery of hold cells, power and
                      area, no change to function, ports or registers
1.2      0x504D_0002  ``ERR_STATUS.cache_check`` and ``CACHE_ERRORS`` at 0x094,
                      made as an ECO on the layout of release 1.1
2.0      0x504D_0002  new layout with two speed grades (mclk 1.2 and 1.3 GHz)
                      and 100 groups of spare cells, no change to function
2.1      0x504D_0003  ``CACHE_ERRORS`` cleared by a write, made as a metal-only
                      ECO on the spare cells of release 2.0 (see Release 2.1
                      change record)
3.0      0x504D_0003  derivative ``norwood_pme_m64`` with 64 in-flight
                      migrations and release 2.1's function, a block of its
                      own at the 4800 grade (see Derivative with 64 in-flight
                      migrations)
=======  ===========  ==========================================================
