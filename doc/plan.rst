Manduria-ATU specification
==========================

Manduria-ATU translates fabric addresses into media addresses for a CXL 3 G-FAM memory
device. It sits between the device's four fabric ports and its four media channel
controllers. A request enters at a fabric port, is steered by its segment to one of four
identical translation slices, is translated there through a small cache or through the
segment directory and the block table, and leaves as a 96-bit command at the media port of
its channel. A request outside the mapped space, or one that its source may not make,
returns a 32-bit fault to the fabric port that it came from. A copy engine moves a 2 MiB
block from one media location to another while traffic goes on, for wear leveling and hot
spare, and an AXI4-Lite slave gives software access to the tables and the copy engine.

The design has two levels. ``atu_slice`` is a hardened partition placed four times
(``u_slice0`` to ``u_slice3``, west to east, all R0). ``atu_top`` holds the slices, the
request, response and egress crossbars, the broadcast tree, the copy engine with its staging
buffer, the control block and the reset logic. What is seen at the ports and registers is
fixed in the Manduria-ATU interface, which this specification does not repeat. Rules marked
with a finding, such as (DR-3), (SR-2) or (SP-4), have their failing case in the Manduria-ATU
design review.

Function
--------

Each slice owns a quarter of the segments and holds, for them:

* a fully associative translation cache of ``CACHE_ENTRIES`` entries (64, legal 16 to 64),
* a segment directory of 256 words in one 256x32 SRAM,
* a block table of 4,096 entries of 28 bits, two entries to a 64-bit word under one SEC-DED
  code, in eight 256x64 SRAM banks,
* the feedthrough stations of the fabric port above it.

The top adds the three crossbars, the copy engine with a 64-line staging buffer in two
64x256 SRAMs, and the control block with the AXI4-Lite slave. That makes 38 SRAM macros.

Every slice translates one request per cycle, hit or miss. The translator therefore moves
four requests per cycle when the four ports send to four different slices and the slices
send to four different channels. Block table writes at one per 16 cycles per slice do not
lower this, apart from the two streams given under `Slots`_.

Address map and tables
----------------------

The fabric address, the request header, the command, the fault response, the directory word
and the block table entry are laid out in the interface's sections "Formats" and "Tables",
and the AXI4-Lite addresses in its "Register map". Here we follow one request through them.

Take the fabric address 0x00A0582601010 with ``WINDOW`` set to 0x00A. Bits 51:40 (0x00A)
match the window. Bits 31:30 are 2, so slice 2 translates it. The local segment (bits 39:32)
is 5 and the block in the segment (bits 29:21) is 19. The cache tag is the 17-bit pair
{segment, block}, here 0xA13. Consecutive segments land on different slices, because the
slice field is the low end of the segment index.

On a miss, slice 2 reads directory word 5 (AXI address 0x10814). Say it holds valid,
writable, base 256 and count 32. Block 19 is below the count, and the entry is
(256 + 19) mod 4096 = 275 (AXI address 0x0844C). Entry 275 is the odd half of word 137,
which lies in bank 1 (word bits 2:0) at row 17 (word bits 10:3). Words are interleaved
cyclically over the eight banks, following the cyclic array partitioning of Turkington,
*Co-optimization for FPGA-based Computation* (PhD thesis, Imperial College London), section
6.5 "Array Partitioning". Neighbouring blocks of a segment thus sit in different single-port
banks. If the entry is valid, its owner is 0xFFF or the request's source, and the request is
a read or both the segment and the entry are writable, the command carries media block
0x1234 and media address {0x1234, address bits 20:0} = 0x246801010. Media block bits 13:12
are 1, and the command leaves on channel 1. Each channel owns a contiguous 8 GiB of the
32 GiB media.

The directory ranges of the valid segments of one slice must not overlap (DR-15). The design
does not check this. An entry reached from two fabric blocks could not be steered correctly
during a migration.

SEC-DED code
~~~~~~~~~~~~

The (64,56) code is a Hsiao code. Word bits 55:0 are the data (the odd entry above the even
one) and bits 63:56 the check bits. The 56 data columns of the check matrix are exactly the
56 eight-bit columns of weight 3, in lexicographic order of their bit sets. Data bit 0 has
column {0,1,2}, data bit 1 has {0,1,3}, and data bit 55 has {5,6,7}. Check bit i has column
e\ :sub:`i` and is the XOR of the data bits whose column holds i.

A read recomputes the check bits and takes the syndrome against the stored ones. A zero
syndrome is a clean word. A syndrome equal to a data column names the data bit to invert,
and one of weight 1 names a check bit. Both count as a corrected single-bit error. Every
other syndrome is uncorrectable. A lookup never repairs the stored word. Corrected and
uncorrectable errors seen by lookups are counted in ``ECC_CORRECTED`` and
``ECC_UNCORRECTABLE``. Those found by table reads and read-modify-writes are not counted.

Translation pipeline
--------------------

Every request takes the same number of cycles, hit or miss. A hit only suppresses the
directory and bank reads. Fixed latency keeps the requests of one port to one slice in
order, needs no reorder buffer, and meets both bounds, since the hit bound is the tighter
one.

=====  =======  =======================  ====================================================
Cycle  Station  Where                    Work
=====  =======  =======================  ====================================================
1      F        slice p, feedthrough     ingress station of the fabric port above slice p
2      X        strip, below slice s     request queue X[s][p], round robin over four ports
3      S0       slice s                  input station, window check, steering, admission
4      S1       slice s                  cache compare and select, directory read on a miss
5      S2       slice s                  directory checks, entry index, bank read
6      S3       slice s                  bank data registered
7      S4       slice s                  SEC-DED correction, entry select, permission checks
8      S5       slice s                  command or fault composed, cache fill, queue write
9      Q        slice s                  output queue head, output registers
10     EQ       strip, at media port c   egress queue EQ[c][s]
11     E        strip, at media port c   5:1 arbiter, output station at the pins
=====  =======  =======================  ====================================================

Latency is counted from the fabric handshake edge (edge 0) to the media handshake edge. The
request passes F at edge 1, enters slice s at edge 2, leaves the slice into EQ at edge 9,
enters E at edge 10 and is accepted by the media port at edge 11. The latency is thus 11
cycles for hits and misses when nothing competes for a station on the path. Against the hit
bound of 12 one cycle is spare, and against the miss bound of 16 five are. A station added
in closure must come out of that one cycle.

The plan had ten stations. We spent one of its two spare cycles on the egress queues EQ, so
that no handshake crosses the strip twice in a cycle. Without them the slice's valid would
reach the arbiter at the media port, and the arbiter's grant would have to come back 360 um
in the same cycle. Every hop across the strip now starts and ends at a register, and the
ready that comes back from a two-entry queue is itself a register, used only by the pop
logic at the near end.

A fault takes the same path up to Q. It then goes through the response queue R[p][s] below
slice p and the response feedthrough station of slice p, and reaches ``fab<p>_rsp`` at edge
11 as well.

The arbiters behind the queues X[s][p] and R[p][s] are round robin over their four sources,
the ports for X and the slices for R. The search starts one past the source of the last
transfer, and the pointer moves only on a transfer, never while the output stalls. After a
reset the search starts at source 0.

Every long valid/ready hop (F, X, S0, Q, EQ, E and the response stations) is a two-entry
station with a registered ready (DR-3, DR-12). The station's spare entry takes the transfer
that arrives in the cycle the output stalls, and nothing is lost. The slice never stalls
inside S1 to S5. S0 holds for three reasons only: no output queue credit, a held write of a
migration, and the one-cycle hold that gives a table access its slot.

Media pin stations
~~~~~~~~~~~~~~~~~~

The media ports' inputs arrive 440 ps into the cycle. A clock gate must see its enable
before the clock rises at the gate, which sits ahead of the registers that it clocks, so an
input that reaches a gate's enable in the cycle it arrives leaves the least slack of any
path in the top. Every release of the top had its worst setup path there
(``med3_rd_valid`` into copy channel 3's read gate, ``med0_wr_ready`` into channel 0's write
gate), and the router's estimate of such a path differed from sign-off's by about 15 ps. No
media input therefore reaches a clock gate's enable, or the load enable of a wide register,
in the cycle it arrives. It may only reach single-bit state registers and control logic.
The engine's wider state that moves on media handshakes (the owed read count, the kept
command and data counts and ``W``) moves only on each channel's registered accept pulses,
which a reset of ``clk`` alone never clears. A beat handed over at the
edge where a reset of ``clk`` alone takes hold is therefore still counted (CR-8).

The E station and each channel's copy write data leave through a two-entry pin station.
An entry loads only on a transfer from the strip side, when the strip's valid is set, a
registered write pointer selects the entry and its registered full flag is clear, so an
idle station clocks nothing (CR-10). The pins see the entry that a registered read pointer
selects. The media port's ready only moves the read pointer and clears a full flag at the
clock edge. The ready towards the strip is a register that is high while an entry is free.
Throughput is one transfer per cycle and the latency is that of the two-entry station it
replaces: a transfer that enters at edge n is offered at the pins from that edge on. Since the
write station no longer needs the media port's ready to decide a load, the engine moves a
line out of its read station whenever the write station has a free entry, and the rewind
on a lost line stays for the rare cycle in which both entries are full.

On the read side ``med<c>_rd_ready`` is already a register, high while the engine is owed
beats on that channel. The read data register loads in every cycle in which that ready is
high and the engine keeps beats (state ``READ``), whether or not ``med<c>_rd_valid`` is
set, and a register beside it takes ``med<c>_rd_valid`` and ``med<c>_rd_ready`` together.
The staging buffer takes the data only in the cycle after a beat, when that register is
set, so a load without a beat only leaves the data register holding a value that nothing
reads. In ``DROP`` the gate stays closed, as before. The pins' behaviour is unchanged: the
valid, ready and data of every media port follow the interface's timing exactly as before.

The E station also sends each accepted command's ``cmd_done`` pulse back to its slice or
the engine. The gate of those pulse registers opens while a command is offered at the pins
rather than when it is accepted, which loads the same values and keeps ``med<c>_cmd_ready``
off its enable.

The E station already had two entries, so it gains only two pointer flops. The write data
gains a second 512-bit entry, its clock gate and four flops of pointers, flags and ready.
For the four channels that is 2,072 registers and four clock gates, and the top's
synthesis grew from 40,629 to 43,201 cells. The stations take no hold delay off the read
data, which comes from the derates on the tree. That is the work of the capture registers'
clock arrivals (Row, strip and pins), whose saving is counted on the routed top (CR-9). The pins now see a 2:1 select
behind the entries, and the read pointer of a write station drives 512 selects, so the
output budget of these ports also carries that pointer's buffer tree.

Output queue
~~~~~~~~~~~~

S0 passes a request into S1 only when it holds a credit of the output queue, and the credit
returns when the entry leaves the queue. For S0 to pass one request per cycle, the queue
needs as many entries as there are cycles in this credit loop. The depth is the exact loop
plus one (DR-18).

The loop counts from the edge at which S0 passes a request into S1 to the first edge at
which S0 can pass another on the credit that the first one returns. Say S0 passes a request
at edge A. It reaches S5 at edge A+4 and is written into the queue at A+5, straight into
the head when the queue is empty. It leaves at A+6 at the earliest, and the credit counter
takes the credit back at that edge, so S0 can use it again at A+7. The loop is 7 cycles,
and the queue has 8 entries, a head register and a FIFO of 7 behind it. The plan had
counted a 9-cycle loop with a registered credit return. The slice needs no such register,
because the readies that decide a pop are already registers of the crossbars.

The queue holds commands and faults together with a type bit. Its head leaves on ``cmd_*``
when the registered ready of the command's channel is high, or on ``flt_*`` when the
registered ready of the fault's port is high.

Throughput
~~~~~~~~~~

At four translations per cycle without contention, every port, slice and channel moves one
request per cycle. The throughput workload therefore uses rotating permutations of ports to
slices and of slices to channels. Random traffic meets head-of-line blocking in the
crossbars, which the bounds exclude as contention.

Cache and table consistency
---------------------------

Cache
~~~~~

Each cache entry holds valid, the 17-bit tag, a writable bit, the 12-bit owner and the
14-bit media block. The cached writable bit is the AND of the directory word's and the
entry's writable bits. A hit therefore refuses a write to a protected segment just as a miss
does (SR-6). A hit checks the owner and write permission against the cached fields and reads
no SRAM.

A miss fills the cache at S5 only when it translated without a fault and its fill was not
cancelled. A miss at S1 whose tag matches an older miss still in S2 to S5 with its fill
pending does not fill, so no tag is ever held twice. If the older miss then faults, whether
the younger one fills is free. Replacement takes the lowest invalid entry, and when every
entry is valid, the entry under a round-robin pointer. The pointer starts at entry 0 after a
reset, steps by one on each fill of a full cache and is kept across invalidations. The cache holds
the table's translation even for a block that is being migrated, because steering replaces
the media block at S5 for hits and misses alike.

Table port
~~~~~~~~~~

Software writes one 28-bit block table entry or one 32-bit directory word per AXI write, at
its own address (DR-5, DR-6). The control block forwards each access as one operation on a
registered table port that all slices share. The operation's one-cycle valid goes to the
target slice only. The slice never back-pressures this port and parks the operation in its
own one-entry register.

=================  ======================================================================
Operation          Work in the slice
=================  ======================================================================
``TBL_WR_ENTRY``   read the word, correct it, replace the entry, recompute the check bits,
                   write the word back
``TBL_WR_MEDIA``   the same, replacing only the entry's media block (the copy engine's
                   rewrite)
``TBL_WR_WORD``    write the word with both entries and fresh check bits, without a read
``TBL_WR_DIR``     write the directory word
``TBL_RD_ENTRY``   return the corrected entry
``TBL_RD_DIR``     return the directory word
=================  ======================================================================

The operation codes on ``tbl_op`` are ``TBL_WR_ENTRY`` 0, ``TBL_WR_DIR`` 1, ``TBL_WR_WORD`` 2,
``TBL_RD_ENTRY`` 3, ``TBL_RD_DIR`` 4 and ``TBL_WR_MEDIA`` 5, and 6 and 7 are not used.
``tbl_index`` is the entry, word or directory index. ``tbl_data`` carries the entry in bits
27:0, the word with the odd entry in bits 55:28 above the even one, or the directory word in
bits 31:0.

A double-bit error found by ``TBL_WR_ENTRY`` or ``TBL_WR_MEDIA`` leaves the word unwritten
and returns an error with its ``tbl_done`` (DR-4). A read of an uncorrectable word returns 0
with the error. The injection mask of ``ECC_INJECT`` travels with an entry or whole-word
write and inverts the named bits of the stored word after the check bits are computed.

Every entry write reads its word first. The block table could therefore be neither
initialised after power-on, when the banks hold random words, nor repaired after a
double-bit error. Software uses ``WORD_WRITE`` (``TBL_WR_WORD``) for both (SR-1).

As soon as the parked operation has made its memory accesses, the slice pulses
``tbl_accept`` and the register is free again. The control block sends a slice its next
operation only after the ``tbl_accept`` of the one before (SR-4), and a write only when at
least 16 cycles have passed since it sent that slice's previous write. The slice answers with
``tbl_done`` pulses in operation order, so the control block keeps for each slice a queue of
the operations sent and not yet answered, and the head of that queue owns each ``tbl_done``.
At most five are outstanding in one slice, four answers and the parked operation.
Operations to different slices may be outstanding together, and the copy engine's rewrite
goes ahead of software's operations.

For example, take an entry write whose bank is free, and count cycles from the one after
the cycle in which ``tbl_valid`` is high. The slice reads the word in cycle 1, captures, merges and encodes it
in cycles 2 to 4, and writes it back in cycle 5. ``tbl_accept`` follows in cycle 6, so the
register is free long before the 16-cycle spacing allows the next write. With the slice
otherwise idle, ``tbl_done`` comes in cycle 12.

The AXI slave keeps up to 16 writes outstanding, from address to response, and answers them
in the order of the write addresses (SP-2). Under full traffic a table write holds its entry
for about 45 ``clk`` cycles, because it crosses to ``clk`` and back, waits for its turn on
the single operation channel, makes its accesses and then waits for the drain below. Four
slices at one write per 16 cycles bring a write every 4 cycles, so about 12 writes are
outstanding at a time, and 16 entries leave some room.

Slots
~~~~~

Each SRAM access of a table operation takes a cycle in which no lookup uses that memory. A
miss reads the directory at S1 and one bank at S2, and a hit reads neither, so in ordinary
traffic a free cycle comes within a few cycles. A directory write or a whole-word write
takes one access, and an entry write two on its bank (the read and the write-back). When an
access has waited 8 cycles without a free one, the slice holds S0 in the next one. The
bubble frees the directory one cycle later as it passes S1, and every bank two cycles later
as it passes S2 (DR-7).

An entry write (``TBL_WR_ENTRY`` or ``TBL_WR_MEDIA``) instead holds S0 only where one of
its accesses would otherwise come too late for the control block's 16-cycle spacing. Count
cycles from the one after the cycle in which ``tbl_valid`` is high. If the read is still waiting in cycle 7,
the slice holds S0 then and reads in cycle 9 at the latest. If the write-back has not been
made by cycle 11, the slice holds S0 in cycle 11 and writes back in cycle 13 at the latest,
so ``tbl_accept`` comes by cycle 14. The control block sees it in time to send the slice's
next write 16 cycles after this one. The wait count is not cleared between the read and the
write-back, so it gives the cycle throughout: cycle *n* is count *n* - 1 while the read
waits, count + 2 in ``MERGE``, count + 3 in ``ENCODE`` and count + 4 during the write-back.
The write-back asks in ``MERGE`` or ``ENCODE`` only when a drain tracker is free. The
response queue has room then, because the read needed it and nothing has been pushed since.

On a bank that a lookup reads in every cycle, an entry write runs as follows:

=========  =================================================================
Cycle      Table port
=========  =================================================================
1 to 6     the read waits (``ACCESS``)
7          the read waits and holds S0
8          the read waits, the bubble passes S1
9          the bubble passes S2 and the word is read
10         capture
11         merge, and S0 is held for the write-back
12         encode
13         the bubble passes S2 and the word is written back
14         ``tbl_accept``
=========  =================================================================

With the bank free the word is read in cycle 1, captured, merged and encoded in cycles 2 to 4
and written back in cycle 5, as in the example above. A free cycle before cycle 7 saves the
read's hold, and one before cycle 11 the write-back's, so a stream that leaves the bank free
now and then keeps most of its lookups. The two holds cost two lookup slots a write where the
bank is never free. A read that finds a double-bit error is refused, and a hold that it
asked for is then spent for nothing. If both drain trackers are still busy in ``ENCODE``, the
write-back waits for one, and holds S0 when its count reaches 15, at most seven waiting
cycles later. The write then misses the spacing, but drains that long hold back the writes
anyway.

Release 1.2 waited 8 cycles for each of the two accesses and cleared the count between them,
so an entry write on such a bank took 28 cycles, and the slices took about 36 writes per
slice per 1,000 cycles where the control block offered 62.5. Release 1.3 changes only the
entry write's holds, by the patch in ``eco/`` (run record ``eco-2026-12-24``). Two simpler
rules were tried on the RTL and rejected. Asking for the write-back's slot early, with the
8-cycle wait kept, makes the write-back in cycle 15, a cycle too late, and the slice takes
one write in 18 cycles (223 writes per 1,000 cycles in all). A 4-cycle wait for every access
with the write-back asked for early reached the write rate, but held S0 in streams that
release 1.2 ran at full rate: with a free cycle on the bank every sixth lookup, the lookups
fell from 4,000 to 3,752 per 1,000 cycles, and directory writes gained nothing (CR-12).

Two streams have no free cycle, because a single-port memory is read in every cycle. In a
stream in which every lookup misses while directory words are written, each write costs one
lookup slot, and the slice runs at 15/16 of full rate at the highest write rate. In a stream
in which every lookup misses on one bank, an entry write to that bank costs two slots (14/16
at the highest rate) and a whole-word write one (15/16). These are the only cases outside
full rate.

Invalidation and response
~~~~~~~~~~~~~~~~~~~~~~~~~

Every write operation invalidates the whole cache of its slice and cancels the fills of
the misses in S1 to S5. Both are driven from a register in the cycle after the SRAM write,
which keeps the cache compare (it also decides the slot) off the path to the clear. A miss
that read the old word is then at S5 or earlier, so its fill is either cancelled or cleared
with the rest of the cache. In this cycle the write counts as made. A request in S1 to S5
may see the old or the new contents, and every request that S0 passes later sees the new
ones.

The slice answers a write only when the write has been made and every command that it
translated before the write has been accepted at its media port (SR-3). In the cycle in
which the write is made it starts one of two drain trackers. The tracker waits the pipeline
depth, so that every request then in S1 to S5 has written the output queue. It then copies
the four per-channel counters of commands in flight (raised when S5 writes a command,
lowered on ``cmd_done[c]``) and counts each copy down on ``cmd_done[c]``. Commands of one
slice on one channel are accepted in order, so when all four copies reach zero the older
commands have all been accepted. The second tracker lets the next write start its own drain
before the first one has finished.

Each operation leaves its answer in a response queue of four entries once its accesses are
made. The answers leave as ``tbl_done`` in operation order. A read's answer can leave at
once, a write's waits until its tracker has drained, and the answers behind a write wait with
it. An operation holds back its accesses, without counting toward the slot hold, while the
response queue is full, and a write also while both trackers are busy.

The AXI response follows the slice's answer. Every request accepted at a fabric port in the
cycle of the response or later therefore sees the new contents (DR-13), and software may
reuse a media block as soon as the write that unmapped it has been answered.

Migration
---------

Software writes ``MIG_BLOCK`` (slice and 17-bit block), ``MIG_OLD``, ``MIG_NEW`` and
``MIG_ENTRY``, which must be the block's own table entry, and then ``MIG_CONTROL.start``. The
control block hands the values to the engine, which sets ``active`` and starts with
``W`` = ``R`` = 0. ``W`` counts the lines written to the new block and accepted there, and
``R`` the lines read from the old block.

Broadcast and steering
~~~~~~~~~~~~~~~~~~~~~~

The engine broadcasts ``active``, ``fence``, ``invalidate``, the block's slice and number,
both media blocks, ``W`` and ``R`` to every slice, and the control block adds the window
base, 94 bits in all:

=========  ===================
Bits       Field
=========  ===================
93         ``active``
92         ``fence``
91         ``invalidate``
90:89      slice
88:72      block
71:58      old media block
57:44      new media block
43:28      ``W``
27:12      ``R``
11:0       window base
=========  ===================

The tree has exactly two register stations to each slice, one beside
the engine and one below each slice, and each slice registers the broadcast once more on
entry. A change therefore reaches S0 of every slice through three register stages, at the
same edge. The broadcast stations carry no reset. Each one loads whenever its input has
changed, which gives the same values as a reload in every cycle, and it loads in every cycle
of a reset. Every slice compares, but only the owner slice can match. The owner slice's
``mig_clear`` comes back to the engine through three register stages as well, its own output
register and two stations in the strip.

At S0 the owner slice steers every request to the block by its line ``L`` (address bits
20:6), as the interface's section "Migration" lists. A write with ``W`` <= ``L`` < ``R`` is
held, because its line has been read from the old block but not yet written to the new, and
every write to the block is held while ``fence`` is set. A held write holds S0, so the
requests behind it wait too. A request outside the window is never steered nor held and
faults at once. A write that will fault later in the pipeline is held like any other.

Batches
~~~~~~~

The engine copies in batches of 64 lines. Before each batch it raises ``fence`` and waits a
fixed 16 cycles. The loop that this wait must cover is 11 cycles: three stages to S0, the
slice's wait for the pipeline depth and its snapshot (five), and the three stages of
``mig_clear`` back to the engine. A stale ``mig_clear`` of the previous batch has long gone
by then. The engine then waits for the owner slice's ``mig_clear``.

In the first cycle in which the owner slice sees a new fence, it starts a drain tracker of
its own. The tracker waits the pipeline depth and takes a snapshot of the slice's counter of
write commands in flight on the old channel (``MIG_OLD`` bits 13:12). The counter is raised
when S5 writes a write command and lowered when the media port accepts one (``cmd_done`` with
``cmd_done_write``). ``mig_clear`` is high only while the fence is set, the snapshot has been
taken and it has counted down to zero. The snapshot covers every write to the old channel
that left S0 before the owner slice saw the fence rise. That includes a write that passed S0
before the migration started and still waits behind a stalled channel, which the first batch
must not overtake (SR-2). Writes to other blocks on that channel count as well, which costs a
little waiting and nothing else. The broadcast stations and the egress queues need no check
of their own, because the counters come down only at the media port.

With ``mig_clear`` seen, the engine raises ``R`` to the next multiple of 64 above ``W``
(``W`` + 64, except after a reset), drops ``fence`` and issues the batch's copy reads on the
old channel. ``R`` and ``fence`` travel in the same broadcast word, so no write to the
batch's lines can pass S0 between the fence and the new ``R``. Read data returns in issue
order on the old channel's read bus and is written into the staging buffer, the west macro
taking bits 255:0 of each line and the east one bits 511:256. Once every read beat of the
batch has arrived, each line is written to the new channel in ascending order, its command
on ``med<c>_cmd`` and its data on ``med<c>_wr``. Command and data have their own handshakes
and may be accepted in either order. The engine raises ``W`` past a line only when the media
port has accepted both, so a request steered to the new block always arrives behind the
copy (DR-17). The next batch starts when ``W`` has reached ``R``.

Copy commands follow the interface's command format: opcode 0x000000 for a read and
0x000001 for a write, the line number as tag, source 0xFFF, the copy bit set and ingress
port 0. The slices have priority at the egress arbiters, except that the engine gets one
grant in four on a channel where it is waiting, so a copy always progresses. With the media
ports idle and ready, a whole block of 32,768 lines must copy in under 150,000 cycles. The
latency bounds are stated with no copy running.

Rewrite and end
~~~~~~~~~~~~~~~

When ``W`` reaches 32,768, the engine asks the control block for ``TBL_WR_MEDIA`` on the
block's entry. This is the slice's read-modify-write, and the neighbouring entry in the word
is never written from a stale copy (DR-6). The slice answers it like any write, after the
drain, so every command translated before the rewrite has been accepted at its media port,
reads steered to the old block included.

The rewrite must be made no earlier than the broadcast delay after ``W`` reaches 32,768, so
that the owner slice steers every request that passes S0 after the write by the final ``W``
(SP-4). Otherwise a read of the last lines, steered to the old block by an older ``W``, can
pass S0 after the write, escape the drain and reach the old block after software has reused
it. The engine needs no wait of its own for this, because the path is long enough. Count
edges from the one at which ``W`` reaches 32,768 at the engine. The rewrite's request leaves
the engine at edge 2 and reaches the slice's table port at edge 3, and the SRAM write is at
edge 9 at the earliest. The owner slice steers by the final ``W`` every request that S0
passes from edge 4 on. A change to the rewrite path or to the broadcast tree must keep this
margin.

The engine then broadcasts ``invalidate`` for one cycle, which invalidates all four caches
and cancels their fills in flight. It waits 16 cycles for the broadcast and the pipeline,
clears ``active`` and sets ``done``. Software may reuse the old media block from then on
(SR-3).

While ``active`` is set, software's entry write to the migrating entry and its whole-word
write to the word that holds it are refused with ``SLVERR``.

If the word holding the entry has an uncorrectable error, the rewrite leaves it unwritten
(DR-4). The engine keeps ``active`` set with ``W`` at 32,768, so every line is still steered
to the new block, and sets ``ecc_stop``. Software repairs the word with ``WORD_WRITE``, which
is allowed on the migrating word in this state only, and writes ``MIG_CONTROL.retry``. The
engine repeats the rewrite and, on success, ends the migration as above.

Resets during a copy
~~~~~~~~~~~~~~~~~~~~

The steering state (``active``, the block and its slice, both media blocks and ``W``) lives
in the ``clk`` domain and is cleared only when both domains are in reset together (DR-1). A
reset of ``clk`` alone pauses the copy, and reads in flight are dropped. When the reset ends,
the engine resumes from ``W``, and requests to the block are steered correctly before, during
and after the reset.

The media controllers are not reset with ``clk``. The engine therefore keeps, in registers
that only the joint reset clears, the counts of copy write commands accepted, of copy write
data beats accepted, and of copy reads accepted less read beats received (SR-5). The joint
reset clears these counts too, so the media controllers must be reset with it: read beats
still owed by a controller across a joint reset would be taken as the first lines of the next
copy from that channel (CR-6).

In the reset ``R`` returns past every line whose copy write command or data beat was
accepted, to the first line of which neither was. That is ``W`` unless a write was accepted
in half, and fabric writes to the lines in between stay held until ``W`` passes them. With
``R`` plainly at ``W``, such a write would go to the old block after its line had been read,
and the copy would then finish the line with the data it read before the write (SP-3).
When the reset ends the engine works in this order:

1. It completes every line with one half accepted, sending the missing command or data beat
   from the staging buffer, which keeps its contents, and ``W`` passes those lines as usual.
2. It takes and drops exactly the read beats still owed.
3. Only then does it fence the next batch and issue new copy reads, so at most one batch of
   reads is ever owed and the owed count needs 7 bits.

For example, say the command of line 3,000 was accepted without its data and ``W`` is 3,000
at the reset. ``R`` returns to 3,001, so a fabric write to line 3,000 just after the reset is
held. The engine sends the data beat of line 3,000, ``W`` reaches 3,001, and the held write
goes to the new block behind the copy.

Clocks
------

==============  =======================  ==================================================
Clock           Period                   Domain
==============  =======================  ==================================================
``clk``         0.8889 ns (1.125 GHz)    slices, crossbars, copy engine, control block core
``axi_clk``     1.7778 ns (562.5 MHz)    AXI4-Lite slave and its registers
==============  =======================  ==================================================

``axi_clk`` is ``clk`` divided by two outside the block, with rising edges aligned, and the
SDC declares it as a generated clock on its port. There are no asynchronous clocks, so the
design has no synchronizers. The crossing between the two domains is synchronous and timed.
Each direction is a single-cycle ``clk`` path from a register of one domain to a register of
the other, with no multicycle paths. The handshakes across it are toggles and levels held in
registers of the sending side's own clock, because a one-cycle ``clk`` pulse can fall between
two ``axi_clk`` edges. The ``axi_clk`` tree is built to the insertion delay of the ``clk``
tree at the crossing registers, and the crossing needs no bulk hold repair (DR-11).

Resets
------

Each domain has its own synchronous, active-low reset (``rst_n`` for ``clk``, ``axi_rst_n``
for ``axi_clk``), which must be held for at least 16 cycles of its clock (DR-16). The joint
reset is decoded once, by an ``axi_clk`` register that samples both reset pins at the same
edge, and that one register clears the copy engine and its kept counts, the ``clk`` copy of
the window, the engine's configuration with the entry protection, and the table port's
results, and opens their clock gates (CR-18). The minimum
also lets the reset-free broadcast stations fill with the engine's values before any slice
leaves reset. Every clock gate is enabled while its domain is in reset, so every gated flop
takes the reset (DR-2).

Each reset is registered on its way in, ``rst_n`` once at the top and once more in each
slice, and ``axi_rst_n`` once at its pin. A reset therefore takes hold by the third rising edge of its clock at which it is low,
and a transfer made before that is dropped with the rest of the domain's state. From then
until the reset ends no port behind the domain accepts a transfer, and every ready and every
valid of that domain is low. When the reset rises, the same registers keep a port closed for
up to three more edges, and a request offered at once waits for its ready. The interface's
section "Resets" gives the exact edges that the testbench checks.

===================  ===================================================================
Reset                Effect
===================  ===================================================================
both together        Everything is cleared, the migration state included. SRAM contents
                     are undefined until software writes them. This is the power-on
                     reset.
``rst_n`` alone      Pipelines, queues, credits, counters and caches are emptied, the ECC
                     counters included, and requests and commands in flight are lost.
                     SRAM contents, the migration state, the engine's kept counts and
                     the ``clk`` copies of the window and the migration registers stay.
                     A copy pauses and resumes as above. The AXI slave keeps its own
                     registers accessible, but holds its address ready low for every
                     access to the tables, ``WORD_WRITE`` and ``MIG_CONTROL`` until the
                     reset ends. It answers ``SLVERR`` to a table access that the reset
                     interrupted, a read with data 0 (DR-19). ``STATUS`` bit 0 reads 1.
``axi_rst_n`` alone  AXI transactions in flight are dropped and the AXI registers return
                     to their reset values. The ``clk`` side finishes an operation that
                     it has started and discards its answer. Translation and copying go
                     on.
===================  ===================================================================

The window base used by the slices is held in the ``clk`` domain and is loaded only by an
AXI write to ``WINDOW``. A reset of ``axi_clk`` alone returns the ``WINDOW`` register to 0 but
leaves the ``clk`` copy, so translation goes on in the old window until software writes
``WINDOW`` again. The engine's copy of the migration registers behaves the same.

Modes
-----

The modes are ``func`` and ``scan``. In ``scan``, both clock ports run at 100 MHz in phase,
``scan_en`` is 1 and every flop is on a chain. Clock gates take ``scan_en`` on their test
enable. There are 9 chains. Chains 0 to 7 hold ``clk`` flops, two of them through each slice
(chain k passes through slice k / 2), and chain 8 holds the ``axi_clk`` flops. Chains stay
within one clock domain and need no lockup latches. The flow swaps the flops for scan flops
after the floorplan and stitches the chains by location after the first global placement.
Once the top's clock tree is built, and before hold repair, each part of a chain (ahead of its
slice and behind it) is strung again over the same flops, leaf by leaf of the tree, with a
later clocked leaf first where that costs no wire. A shift path between two branches sees
their skew in the fast corner's hold check, and such paths took most of the top's hold cells
until the chains followed the tree. The slice's RTL declares the ports of its two chains, with ``scan_out`` tied low until the
flow stitches them. The scan flops have only an inverted output, so a chain shifts the
complement of every other stage.

Floorplan and clocking
----------------------

The four slices sit in a row along the north edge, all R0, with 4 um channels between them
that carry no signals. Obstructions on the signal layers (M2 to M7) keep the top's router
out of them. A south strip holds the crossbars, the broadcast tree, the copy
engine, the staging buffer and the control block.

Slice
~~~~~

A slice is 1.4:1 tall and starts near 54% utilization. At 64 cache entries it is
106.92 x 149.04 um (derived below). Its eight banks sit in two rows across its north part,
each row two back-to-back pairs. The west macro of a pair is mirrored (MY), and its pins face
those of the east macro across a channel of (W - 66.88) / 2 um, where W is the slice width
and 66.88 um the four macro widths in a row. The channel must be at least 20 um (DR-10) to
hold the pin buffers and the bank address and data wiring. At the measured size this minimum
sets the width, and the channel is 20.02 um. The backs of the pairs meet in the middle, and
the outer macros sit flush with the slice edges. The two rows take 84 um. The logic fills the
southern 65 um, with the directory macro there beside the compare logic.

The slice's fabric pins (``ft_req_in_*`` and ``ft_rsp_out_*``) are on its north edge, over
the west third, and the feedthrough leaves on the south edge below them, so its wires run
straight down M5 over the banks, whose obstructions stop at M4. The other pins are on the
south edge: the table port west of the middle, ``clk`` at the middle, reset, scan, broadcast
and status east of it, and the request, command and fault ports in the east third. Slices
route M1 to M6 and put their supply pins on M6.

Row, strip and pins
~~~~~~~~~~~~~~~~~~~

One 64x256 staging macro (33.25 x 46.8 um) sits at each end of the strip with its pins
facing inward, the west one MY and the east one R0. Each holds one 256-bit half of every
line, so no bus passes over a macro (DR-8). The macros sit about halfway up the strip, their
lower edge at the multiple of 4.32 um nearest to half the strip less half the macro (12.96 um
in the 73 um strip), so that the copy buses run through the middle of the strip and leave
the south edge to the media pin registers. In the south corners the buses and their
repeaters crowded those registers, and the first detailed route failed at the centre of the
south edge.

Each fabric port's pins lie directly above its slice, in port order west to east. Media
port c's pins lie below slice c on M5 and M7 at two tracks' spacing. A channel has 1,126
pins (command 98, write data 514, read data 514). Two tracks' spacing on M5 (0.096 um) and
M7 (0.128 um) gives about 1,950 slots under a 106.92 um slice, and the port uses about 58%
of them. The AXI4-Lite, clock, reset and scan pins sit at the centre of the south edge (DR-20).

The top routes to M7. Its power grid is M8 and M9 over the whole block, with M7 landing
pads and a cut pitch on every via array, and it joins the slices' M6 supply pins from
above. Static IR drop is at most 3% per rail, split into 1.0% inside a slice and 2.0% at the
top, since the drops of the two levels add. At the slow corner's 0.63 V these are 6.3 mV and
12.6 mV.

Clock trees
~~~~~~~~~~~

Both levels build their trees from SLVT cells, and every clock gate becomes an SLVT ICGx2
before the tree is built. The RTL instantiates the kit's RVT ICGx1, which drives a tree
buffer in 28 to 37 ps at SS, and each register sits behind one or two gates. The SLVT ICGx2
has the same function and pins and takes 19 to 24 ps. The tree's buffers (BUFx16f down to
BUFx4f) are about a quarter faster in SLVT than in LVT. They are a few hundred cells a level,
so the SLVT share stays far below its 25% limit.

The slice's tree starts at its ``clk`` pin, at the middle of the south edge. A BUFx16f at the
pin feeds the branch gate (``u_branch_gate``, 4,500 of the 5,362 flops) and the six gates and
60 flops outside it. Below the branch gate two BUFx16f levels reach the 91 leaf gates spread
over the southern 65 um, and below each leaf gate one root buffer and one leaf level (BUFx4f
to BUFx16f, 10 to 30 flops each) reach the flops. That is seven stages after the pin. The
tree builder balances the short paths outside the branch gate against these, and its skew
bound of 20 ps keeps the port registers near the mean. The wires run on M4 to M6. The SRAMs
leave the tree while it is built and join it 40 ps ahead of the flops beside them, as before.

At SS a stage takes 19 to 35 ps, most of it wire on the upper levels, whose buffers stand up
to 60 um apart. Trials with larger or smaller clusters, a looser slew aim and larger gates
all came out 5 to 35 ps slower at the tree stage (the clock record of 2026-12-24 in runs/).
The slice's insertion delay is thus budgeted as follows, as late arrivals (the 5% late
derate on), the frame of the slice's latency views and the flow's tree report.

=====================  =========  =========  =========================================
Part                   SS         FF         Note
=====================  =========  =========  =========================================
pin and root buffer    35 ps      22 ps      the port's driver in the slice's views
branch gate            20 ps      12 ps
two buffer levels      65 ps      42 ps      to 91 leaf gates
leaf gate              22 ps      14 ps
root and leaf buffers  58 ps      40 ps      10 to 30 flops a leaf
slice, mean            200 ps     130 ps     197.2 and 126.8 ps in the release run
=====================  =========  =========  =========================================

The top's ``clk`` enters at the south centre, and three trees leave a buffer each at the
port. The slices' H-tree runs up the middle of the strip (71 um), across to the middle of
each pair of slices (about 112 um) and to each pin (55 um), on BUFx16f buffers at most
120 um apart, so all four pins see the same wire and buffers and one set of slice budgets
holds in every placement. Its nets are held to M6 across and M7 up, where the resistance
is 12 ohm/um against M5's 19. The non-default rule of twice the width and spacing that the
flow gives them shows as taper in the routed DEF, so the wires kept the default width: the
router keeps wires of a wide rule at the least width, since the vias under them would have
to be as wide as the metal (CK-2).
A buffer at the port keeps the trunk's first wire off the port's own driver, which had
slowed every tree from the port by about 25 ps.

The strip's registers get the builder's tree from the port. It is balanced to its farthest
sinks, the fabric ports' input stations at the north edge, 150 um above their gates in the
strip, and so reaches its registers through six levels above the gates. The register tree
is delayed at its root where it comes out earlier than the slices' pins plus the slices'
mean insertion delay, and the ``axi_clk`` tree is delayed at its root to the ``clk``
arrival at the control block's registers (DR-11). The trunk to the slices is not delayed.
The tree stage estimates the H-tree 25 to 60 ps earlier than it routes (CK-3), so the ECO
stage measures the slices' flops and both register trees again on its extraction, and puts
further delay buffers at the roots until the ``clk`` registers trail the slices' flops, and
the ``axi_clk`` registers the control block's ``clk`` registers, by at most 10 ps at SS
(CR-19). Without it the strip's registers can lead the slices' flops by tens of ps, and the
paths into the slices and the ports, whose budgets flat timing counts from the mean over
both levels, lose that much hold.

=====================  =========  =========  ==============================================
Part                   SS         FF         Release run, late arrivals
=====================  =========  =========  ==============================================
H-tree to slice pins   140 ps     90 ps      174.5 to 190.1 ps at SS, 124.8 to 139.2 at FF
slice inside           200 ps     130 ps     197.2 and 126.8 ps
strip registers, mean  340 ps     220 ps     399.3 and 249.5 ps
=====================  =========  =========  ==============================================

The registers' 340 ps is not met. They must trail the slices' flops, which sit near 380 ps
behind pins at 175 to 190 ps, and the ECO stage's balance, which times its new nets unwired,
left them about 19 ps further on. Two other trees were tried in release 1.4. A trunk of our own to four taps in the middles of the strip's quarters reached the
taps at 150 ps and let the builder build only below them, but the builder then balanced no
gated branch against the rest, and the registers spread from 211 to 513 ps. A single buffer
at the strip's middle as the builder's root was built over again, 34 ps later than the
builder's own tree.

Each media read data bit is captured at its pin, so its hold check decides where the capture
register is clocked. The bit's budget counts from the early arrival of the reference register,
which sits at the mean arrival T of the ``clk`` registers, and its hold from the late arrival
of the capturing register. The 5% derates then act on the whole of both trees, since the two
share no clock path that the timer credits. If the capture register leads the mean by A and
the data takes d from the port through the pin buffer, the bit needs

    0.10 T - 1.05 A + t\ :sub:`hold` + 8 ps - d

of hold delay. T is the nominal mean, midway between the early and late arrivals, which
the late arrivals of release 1.5's run give as 399.3 / 1.05 and 249.5 / 1.05. With the pin
buffer as placed (BUFx2), the terms are:

======  ======  =======  ==================  ======  ==============  ================
Corner  T       0.10 T   t\ :sub:`hold`      d       Need at A = 0   Lead for no need
======  ======  =======  ==================  ======  ==============  ================
SS      380 ps  38 ps    7 ps                30 ps   23 ps           22 ps
FF      238 ps  24 ps    7 ps                15 ps   24 ps           23 ps
======  ======  =======  ==================  ======  ==============  ================

Release 1.3 had T at about 430 and 250 ps and needed 26 ps a bit at FF without a lead. Where
the capture registers hang on a branch of the register tree, they share about 30 ps of
clock path with the reference register, which the timer credits, and the need is that much
less. A planned branch from the port shares nothing (CK-5).

Sign-off holds every register on a port path within 5% of the period of the mean, 44.4 ps,
at every corner. Each channel's read data registers are clocked ahead of the mean through
their gate, whose enable comes from registers alone, with the earliest register at most
38 ps ahead at SS at the tree stage. That leaves 6 ps of the window for routing. The gate
first tries a tree buffer of its own on a branch up to 80 um away, as in release 1.3. Where
no branch leads the mean by at least 20 ps (channel 1 in release 1.3, channels 0 and 1 now),
the gate gets a planned branch: a BUFx16f at the port feeds a chain along the south rows to
the gate, at most 120 um between buffers, and BUFx2 trim buffers at the gate bring its
earliest register back to the window. Once routed, such a chain lost 10 to 22 ps of its
lead, and the lead at FF came out at 0.8 to 0.9 of that at SS or more, so a planned branch
is the fallback only (CK-1). On a tree branch part of the lead is wire, whose delay is the
same at both corners, and the lead at FF comes out at 0.6 to 0.7 of that at SS.

In release 1.5's run each channel's gate found a tree branch two or three levels up, and no
planned branch was built. The channels took 1,051, 1,454, 836 and 1,019 hold cells
(channels 0 to 3), 4,360 in all, about 515 each at the tree stage and 300 to 933 in the
repair after global routing, where release 1.4 took 3,690 and release 1.3 about 8,000. The
target of 4,000 is missed. The leads of this layout at FF were not read.

Only registers that a media input reaches through buffers alone are moved. The valid, ready,
pointer and full flag registers take their inputs through a gate or more and have their own
delay, and several of them drive media outputs as well. Delaying the launch registers to
hold the mean in place was tried in release 1.2 and not adopted: they drifted up to 62 ps
past the mean at global route and needed 700 more hold cells at their own inputs (the hold
record of 2026-12-24 in runs/).

Scan shift runs at 100 MHz on the same trees, with ``scan_en`` holding every gate open, so
its setup has 10 ns and its hold sees the same skew as the functional clock. The chains are
strung leaf by leaf of the built tree (see Scan).

Outline
~~~~~~~

The strip's height was first derived from its wiring. At its centre cut it carries the copy
read and write buses (1,024 wires), four request buses (424) and four fault buses (136), four
command buses (396), the engine's command bus (99) and the broadcast and table port (about
180), near 2,260 wires (DR-21). The strip routes east-west on M2, M4 and M6. With M4 (20.8
tracks per um) and M6 (15.6) at 60% and a third of M2 (27.8), that gives 31 tracks per um,
and the strip needs about 73 um.

The routed tops counted more. Some 3,000 to 3,500 nets cross the centre, because the
clock, control, hold and repair logic crosses it too, and release 1.1 needed a 135 um strip.
Its global route at 110 um overflowed in two bands, not at the centre: the lowest 20 um of
the south centre, where the media pin registers, some 15,000 hold cells of the media read
data and the scan chains, and the AXI4-Lite, clock and scan pins met, and the 25 um below
slices 1 and 2, where their south ports enter the strip. With the media pin stations, the
read registers' clock arrivals and the scan chains ordered against the tree, the routed top
holds about 7,700 hold cells at 135 um where it held 15,790, and the detailed route is clean
at every strip tried from 135 um down to 73 um. Below about 85 um the global route overflows
the capacity left after the router's 25% reserve on every layer nearly everywhere between
the staging macros (11,354 tracks at 73 um), so the 73 um layout uses that reserve, and the
top takes the 73 um strip as derived. Strips below 73 um were not tried, since the die
would then be smaller than the goal asks and the strip would leave less than the 13 um
above and below the staging macros in which the copy buses turn (the outline record of 2026-12-24 in
runs/).

The row is 4 x 106.92 um of slices plus three 4 um channels, 439.7 um, and with 2 um margins
the die is 443.772 um wide. The height is 149.04 um of slices, 72.9 um of strip (73 um on
the row grid) and a north margin of 3.24 um for the rows of the fabric pins' buffers,
225.18 um in all. The outline is thus 443.772 x 225.180 um, 99,929 um\ :sup:`2` and 1.97:1.
The requirements ask for about 2.5:1. At the row's width that leaves a strip of about 25 um,
less than a staging macro and about a third of what the wiring needs, and widening the die
to 2.5:1 would add about a quarter more area of empty silicon. No fix exists within the
slice rules, and the outline stays an open item with this derivation (DR-9).

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for later metal-only changes. A group is one row of eleven
abutted cells, 4.6 um long: two NAND2, two NOR2, two inverters, a BUFx2, an AOI22, an XOR2
and an SDFHx1, the scan flop that the rest of the design uses, all RVT and none of the
platform's xp cells. A TIELO cell at the west end of the group holds every input low. The
outputs are open. The flop's clock, scan enable and scan input are tied low as well, so the
flop is no sink of the clock tree and stays off the scan chains.

The groups stand on a regular grid, each at the centre of its grid cell on the nearest row.
A group that would meet a macro halo, a blockage or a fixed cell moves east past it, or west
where the east side has no room.

=========  ==============================================================  =======  ======  =====
Level      Grid area                                                       Grid     Groups  Cells
=========  ==============================================================  =======  ======  =====
atu_slice  logic below the banks, 106.92 x 64.56 um less a 1.08 um margin  4 x 5    20      220
atu_top    strip between the staging macros, above the lowest 65 rows      13 x 6   78      858
=========  ==============================================================  =======  ======  =====

Each is about 1% of its level's cells (22,000 in the slice, 78,000 in the top's strip). The
lowest 65 rows of the top hold its port buffers (5 rows) and the media pin registers (60
rows), and the slice's pair channels lie in its bank rows, so neither grid reaches them.
The slice's grid has more rows than columns because a 5 x 4 grid cost its fabric inputs
their hold margin (the spares record of 2026-12-24 in runs/).

Cells are named ``spare_<row>_<column>_<kind>_<n>``, with row 0 in the south, column 0 in the
west and the kinds ``nand2``, ``nor2``, ``inv``, ``buf``, ``aoi22``, ``xor2`` and ``flop``.
The tie cell is ``spare_<row>_<column>_tielo`` and its net ``spare_<row>_<column>_low``, so
``spare_*`` matches every cell and net of the spares at either level. Note that the pattern
must start at the name's beginning, because the skid buffers have registers named
``spare_data``.

The groups are placed by ``flow/spares.tcl`` ahead of the global placement, from the slice's
own hook for that step and from the end of the top's pin register hook. They are LOCKED, so
the placer, the legaliser and the tree builder leave them where they are (the top frees the
pin registers after the global placement, and those alone, which are FIRM). Their cells and
tie nets are dont_touch, so repair neither removes nor resizes nor buffers them. Each run
lists the groups' places in ``spares.txt`` among its placement reports, and the spares stand
at those places in the placed and in the final DEF of both levels.

Sizes and margins
-----------------

Cell counts
~~~~~~~~~~~

The estimates are the requirements'. The first synthesis measured the figures on the right
at the slow corner, before placement, and the derivations in this specification use them.

===============================  ===============  ====================================
Level                            Estimate         Measured at first synthesis
===============================  ===============  ====================================
``atu_slice``, 32 cache entries  about 22,000     about 10,200
``atu_slice``, 64 cache entries                   about 13,700 (5,362 registers)
``atu_top``, slices as boxes     about 16,000     about 35,000 (about 15,700 registers)
whole design, flat               about 104,000    about 93,000
SRAM macros                      38               38, 4 x (8 x 256x64 + 256x32) +
                                                  2 x 64x256
===============================  ===============  ====================================

The cache is the part of the slice that the requirements let us size, and a slice at the
planned 32 entries came out at less than half of its estimate. We therefore set
``CACHE_ENTRIES`` to 64, the legal size nearest the planned slice. Throughput does not depend
on it, and at 64 entries the first synthesis met the clock by its estimate of the layout,
with 2 ps to spare.

The top came out at more than twice its estimate, mostly in flops, which make up 15,700 of
its 35,000 cells. Every hop across the strip ends at a two-entry queue, one for each pair of
source and destination. These are 16 request queues of 106 bits, 16 fault queues of 34 bits
and 20 egress queues of 96 bits, and with the four output stations at the media pins they
hold about 8,600 flops. The copy data pin registers, one 512-bit read and one 512-bit write register at each
of the four media ports, hold another 4,096. The rest of the copy engine, the broadcast
stations and the control block hold about 2,900.

Slice area
~~~~~~~~~~

The slice's macros take 8 x 16.72 x 42.0 + 8.36 x 42.0 = 5,969 um\ :sup:`2`. At 64 cache
entries the synthesized cells take about 2,510 um\ :sup:`2`, about 0.18 um\ :sup:`2` a cell.
At 54% utilization the core would be 8,479 / 0.54 = 15,700 um\ :sup:`2`, 105.9 x 148.3 um at
1.4:1 tall. That is narrower than the 66.88 + 2 x 20 = 106.88 um that four banks and two pair
channels of 20 um need (DR-10). The floorplan script therefore widens the slice to that
width and keeps the aspect ratio, and on the site and row grids the slice is
106.92 x 149.04 um at 53.2% starting utilization. The floorplan check accepts this case,
since the channels set the width. A smaller cache keeps the same outline at a lower
utilization. The script recomputes the outline from the synthesized cell area at every run.

Timing budgets
~~~~~~~~~~~~~~

The budgets hold at the slow corner (SS, 0.63 V, 100 C) with 888.9 ps, 25 ps of setup
uncertainty (8 ps for hold) and 5% OCV on cells and nets. The SRAM views are typical only
and take a 10% derate.

============================================  ==================================================
Path                                          Budget
============================================  ==================================================
X, feedthrough output to request queue        up to 360 um of strip wire into a two-entry queue
X to S0                                       4:1 round-robin arbiter and a short wire
S1, cache compare and select                  17-bit compare, hit OR and 64:1 select of the
                                              27 cached bits
S2, directory to bank                         240 ps SRAM access with 10% derate, 12-bit add,
                                              bank decode, about 120 um
Q to EQ                                       up to 360 um of strip wire into a two-entry queue
EQ to E                                       5:1 arbiter next to the media pins
copy read data                                pin register to the port registers of the far
                                              staging macro, up to 450 um
copy write data                               read station of the far staging macro to the
                                              write pin station, up to 450 um
``axi_clk`` to ``clk`` and back               one 888.9 ps ``clk`` cycle, register to register
============================================  ==================================================

Top port budgets
~~~~~~~~~~~~~~~~

The top's ports take the customer's budgets outside the block, counted from the mean clock
arrival at the port registers, with 0 ps for hold on every port. Each port meets a register
near its pin. Inputs are driven by a BUFx4 and outputs see 2 fF, the pin of the neighbouring
controller. ``rst_n`` comes from the device's reset controller beside the fabric ports, so it
and the ``clk`` scan chains take the fabric's budget, and the ``axi_clk`` ones take the AXI
port's.

=================================  ===========  =======  ======  ============================
Ports                              Clock        Outside  Inside  Register at the pin
=================================  ===========  =======  ======  ============================
``fab<p>_*``                       ``clk``      350 ps   514 ps  feedthrough station
``med<c>_*``                       ``clk``      440 ps   424 ps  E station, copy data pin
                                                                 registers
``s_axil_*``, ``axi_rst_n``        ``axi_clk``  800 ps   953 ps  AXI slave, reset register
``rst_n``, ``scan_in[7:0]``,       ``clk``      350 ps   514 ps  reset register, first and
``scan_out[7:0]``                                                last flop of each chain
``scan_in[8]``, ``scan_out[8]``    ``axi_clk``  800 ps   953 ps  first and last flop
=================================  ===========  =======  ======  ============================

The inside figure is the period less the outside delay and 25 ps of setup uncertainty,
with the 1,777.8 ps period of ``axi_clk`` for its ports. ``scan_en`` is held at 0 in the
functional mode and has no budget there. In the scan mode every port keeps these times, and
``scan_in`` and ``scan_out`` get 3 ns of the 10 ns shift period outside.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice has one set of port budgets for all four placements. The top clocks the four slice
pins through one H-tree, so each slice's registers sit at the same offset from the strip's,
and a port's budget only has to cover the top's worst path to that port. We first gave every
south port 45% of the period outside the slice, 400 ps, for 360 um of M4 and M5 with six
BUFx4 repeaters (210 ps), a four- or five-way arbiter before the strip register (120 ps), the
strip register's setup or clock-to-output (40 ps) and 30 ps of skew between the two trees.
The north ports got the fabric's 350 ps and 30 ps for the top's pin buffer.

The routed top took more than that on most groups. The table port's outputs run to the
control block at the strip's centre, up to 330 um with the table port's own logic, and the
north inputs carry the top's hold delay for the slice's own hold time on top of the fabric's
budget. The budgets below are what the routed top measured outside the slice on each group
at the slow corner, as if every slice sat at the outer slices' clock arrival, with 20 to
30 ps in hand (the budget run of 2026-12-23 in runs/):

=====================================================  =====  =======  =========================
Ports                                                  Edge   Outside  Inside, after uncertainty
=====================================================  =====  =======  =========================
``ft_req_in_valid``, ``ft_req_in_hdr``,                north  520 ps   344 ps
``ft_rsp_out_ready``
``ft_req_in_ready``, ``ft_rsp_out_valid``,             north  490 ps   374 ps
``ft_rsp_out_data``
``ft_req_out_ready``, ``ft_rsp_in_*``                  south  500 ps   364 ps
``ft_req_out_valid``, ``ft_req_out_hdr``,              south  540 ps   324 ps
``ft_rsp_in_ready``
``req_*``, ``cmd_ready``, ``cmd_done*``,               south  480 ps   384 ps
``flt_ready`` inputs
``req_ready``, ``cmd_valid``, ``cmd_data``,            south  540 ps   324 ps
``flt_valid``, ``flt_data``
``tbl_*`` and ``bc_data`` inputs                       south  480 ps   384 ps
``tbl_*``, ``mig_clear``, ``ecc_*`` outputs            south  610 ps   254 ps
``rst_n``, ``scan_en``                                 south  400 ps   464 ps
``scan_in``, ``scan_out``                              south  540 ps   324 ps
=====================================================  =====  =======  =========================

The minimum is 0 ps, except where the top's early paths arrive before the slice's registers
are clocked: the north inputs may change up to 30 ps before the clock, and the south outputs
must hold for 45 ps after it. Two values were raised after the release run's first
layouts. The pipe outputs first had 520 ps outside, and the routed top took 520.6 ps on
slice 3's command data to media channel 0's egress queue, the strip's longest hop, so they
now have 540 ps, which the slice alone had in hand (117 ps of setup slack on these ports).
The south outputs first had to hold for 30 ps, and the routed top needed 33.9 and 35.6 ps
on slice 1's feedthrough header and slice 2's fault data at SS, so they now hold for 45 ps,
which the slice alone meets with 29.6 ps to spare at FF in the release run. Inputs are
driven by a BUFx4, the strip's repeater, and outputs see 4 fF, about 15 um of wire and the
repeater's input. The scan chain ports first had 400 ps with the reset, and release run 4's
top took 415.3 ps at SS from copy channel 1's last chain flop to slice 0's ``scan_in[1]``:
the top strings its flops west to east in eight groups and enters each slice from the
middle of its chain's group, so the flop ahead of a slice may sit well away from its pins.
The chain ports now have the 540 ps of the station outputs; behind them the slice has one
input buffer and its hold delay before the first flop's scan input. The slice's constraints
hold these values.

The budget check times the slice alone and in each placement of the flat top, and flat
timing across both levels checks that the top's paths fit them. The top's layout works on
a budget view of the slice rather than on its timing view. The timing view gives each input
the setup time of the paths behind it, so the top saw the slack left inside the slice as
its own, and each routed top missed some budget by up to 15 ps on whichever inputs its
placement had made longest (release runs 4 and 6). In the budget view each input's setup
time is the period, less the uncertainty, the slice's insertion delay and the input's
arrival behind its pin when it sits at its budget (from the slice alone, counted from the
mean clock arrival as the check counts). An input then meets setup in the top's layout
exactly when it keeps to its budget, and the layout's 20 ps setup margin applies to the
budgets too. On release run 6's routed top the budget view's slack at the slice inputs was
within 17.6 ps of the check's margin on every pin and within 1 ps at the median, and the
tops of release runs 7 and 9, laid out on it, pass the check with at least 40.3 and 39.1 ps
of setup margin.

The outputs kept the timing view until release 1.2, and its first clean run missed the
budget check by 9.2 ps of setup on slice 3's fault data and by 0.9 and 3.6 ps of hold on
two south outputs: the top spent the slack that the slice leaves against its output
budgets. The top's layout now also holds every slice output to its budget. In each stage
each output's clock-to-output arc of each slice is set to when its budget lets it switch,
at the latest for setup and at the earliest for hold: the required times at the port of
the slice alone at its budgets, counted from the mean clock arrival as the check counts,
plus the slice's insertion delay from its clock pin, at the slow and the fast corner. The
values are set divided by the derates, which the timer applies to them as to computed
arcs, and half the clock pin's early-to-late spread is given back on each side, since the
budget counts from the mean. 12 ps are kept in hand for setup and 2 ps for hold. The
budgets' required times are taken at the port, not at the cell that drives it: the north
feedthrough outputs' drivers sit up to 65 ps of wire from their pins, and timed at the
driver the layout saw those outputs 65 ps early and late and strung 200 ps of hold
buffers ahead of the fabric ports.

Held to these budgets, the response and egress crossbars' queue gates, which take their
enables from slice outputs, missed setup by up to 23 ps, since a gate's enable is checked
at the gate's clock pin, high in the tree, with about 70 ps of setup at SS. Clock gates
whose enable keeps less than 20 ps of setup slack take the SLVT gate of the same size,
which gains about 30 ps, once before the repair after global routing and again in the ECO
stage. The media outputs, and the ``clk`` chains' scan outputs with their 350 ps, are held 40 ps
short of their budgets in the layout alone:
the top alone credits the clock path that the budget's reference register shares with the
launching one, about 30 ps at SS, while flat timing may take a slice register as the
reference, which shares only the clock port, and release 1.2's first clean run missed flat
timing by 15.6 ps at ``med2_cmd_data[4]``. The slice's supply vias on its edge rows reach
23 nm past its outline on M5, and its rails 9 nm on M2 to M4, where the abstract does not
show them; a top wire that ended 36 nm below one broke the deck's 40 nm between M5 line ends
in release 1.2's second clean run. The top's router now takes every supply shape of the
routed slice beyond its outline as an obstruction, stretched 45 nm away from the slice. The
sign-off, the top's own views and the hand-off use the slice's timing view and the top's
constraints as they stand.

Power and clock gating
----------------------

Every register group with an enable sits behind a clock gate wrapper, cache entries, queue
entries and pipeline stations included. A second gate stops each slice pipeline's branch
when no request, table operation or broadcast change is in flight. The feedthrough stations
have their own gates outside that branch, and a port's traffic to other slices never waits
on its own slice (DR-14). The 512-bit pin and station registers of the copy data open only
while a copy reads or writes on their channel, and the broadcast stations only when the
broadcast changes. At least 90% of the flops sit behind clock gates, and standard-cell
power with the ports idle and no migration is at most 15% of that at full load. SLVT is held to 25% of the cells by the
synthesis and repair settings, for the device's leakage budget.

SRAM power at full rate is taken as 2.0 mW per 256x64, 1.2 mW per 256x32 and 3.0 mW per
64x256. That is 17.2 mW per slice, 68.8 mW for the four slices and 6.0 mW for the staging
buffer, 74.8 mW in all. These are estimates, since the SRAM views are abstract, and every
figure that rests on them (power, IR drop) is an estimate too.

Slice partition ports
---------------------

These are the ports of ``atu_slice``. Widths follow the formats of the interface. Where a
ready comes as one bit per destination, it is a register at the far end, and the slice uses
it only in its own pop logic.

==============================  =====  =====  ======  =============================================
Port                            Dir.   Width  Edge    Function
==============================  =====  =====  ======  =============================================
``clk``                         in     1      south   core clock, at the middle of the edge
``rst_n``                       in     1      south   ``clk`` domain reset, registered on entry
``scan_en``                     in     1      south   shift enable and clock gate test enable
``scan_in``                     in     2      south   chain inputs (two chains)
``scan_out``                    out    2      south   chain outputs
``ft_req_in_valid``             in     1      north   request from the fabric port above
``ft_req_in_ready``             out    1      north
``ft_req_in_hdr``               in     104    north   request header
``ft_rsp_out_valid``            out    1      north   fault response to the fabric port above
``ft_rsp_out_ready``            in     1      north
``ft_rsp_out_data``             out    32     north   fault response
``ft_req_out_valid``            out    1      south   feedthrough request to the request crossbar
``ft_req_out_ready``            in     4      south   one per destination slice (header bits 31:30)
``ft_req_out_hdr``              out    104    south
``ft_rsp_in_valid``             in     1      south   fault response from the response crossbar
``ft_rsp_in_ready``             out    1      south
``ft_rsp_in_data``              in     32     south
``req_valid``                   in     1      south   request from the request crossbar
``req_ready``                   out    1      south
``req_data``                    in     106    south   ingress port (2) and header (104)
``cmd_valid``                   out    1      south   command to the egress crossbar
``cmd_ready``                   in     4      south   one per channel (command bits 43:42)
``cmd_data``                    out    96     south   command
``flt_valid``                   out    1      south   fault to the response crossbar
``flt_ready``                   in     4      south   one per fabric port (fault bits 33:32)
``flt_data``                    out    34     south   ingress port (2) and fault (32)
``cmd_done``                    in     4      south   one of this slice's commands was accepted
                                                      on channel c
``cmd_done_write``              in     4      south   the accepted command was a write
``tbl_valid``                   in     1      south   table operation for this slice, one cycle
``tbl_op``                      in     3      south   operation
``tbl_index``                   in     12     south   entry, word or directory index
``tbl_data``                    in     56     south   write data
``tbl_inject``                  in     16     south   bit positions to invert in the stored word
``tbl_accept``                  out    1      south   parked operation has made its accesses, the
                                                      register is free, one cycle
``tbl_done``                    out    1      south   answer of the oldest unanswered operation,
                                                      one cycle
``tbl_error``                   out    1      south   uncorrectable word, with ``tbl_done``
``tbl_rdata``                   out    32     south   read data, with ``tbl_done``
``bc_data``                     in     94     south   migration broadcast and window base
``mig_clear``                   out    1      south   no old-channel write in flight from before
                                                      the fence
``ecc_corrected``               out    1      south   a lookup corrected an error, one cycle
``ecc_double``                  out    1      south   a lookup met an uncorrectable word, one cycle
==============================  =====  =====  ======  =============================================

The ``cmd_done`` and ``cmd_done_write`` pulses come one cycle after the media port accepted
the command.

Verification plan
-----------------

A transaction-level reference model holds the tables with their SEC-DED words and injected
flips, the window, the translation with its fault order, the migration steering rule and
the table responses. It serves as the testbench's scoreboard. It does not model the caches,
since no result depends on a hit. It also rejects a table with overlapping directory ranges
(DR-15).

The self-checking top-level testbench is written from this specification and the
interface, not from the RTL. It runs in the simulator in two states and in
four, and each run prints ``BENCH PASS`` or ``BENCH FAIL``. Its runs, selected by ``+test``,
are:

================  ===========================================================================
Run               What it covers
================  ===========================================================================
workload          four translations per cycle on rotating permutations of ports to slices
                  and slices to channels, first on 12 cached blocks per slice and then on 64
                  blocks per slice with entry writes through AXI at one per 16 cycles per
                  slice, the throughput, both latency figures and the table write rate, and
                  the activity window for power (DR-5, DR-18, SP-2)
idle              ports idle and no migration after initialisation, the window for idle
                  power
migration         a block of slice 2 copied while all four ports read and write below,
                  inside and above the window, writes queued behind a stalled old channel at
                  the start, refused accesses to the migrating entry and word, back-to-back
                  writes into the window, write data held back while command ready stays high,
                  the neighbouring entry written during and just after the copy, and every
                  written line read back (DR-3, DR-6, DR-17, SR-2)
resets            ``rst_n`` alone in mid-traffic with a table write outstanding in every
                  slice and in mid-copy, table reads of every slice and its ECC counters
                  against the lookups seen after the reset, a table read with ``rst_n``
                  falling 0 to 23 ``clk`` edges after its address, answered with the entry
                  or, when the reset takes it, ``SLVERR`` with data 0, copy writes cut
                  between command and data in both orders, copy read beats owed at a reset,
                  one grant in four for the engine on its channel while all four slices
                  saturate it, ``axi_rst_n`` alone during traffic and during a copy,
                  minimum-length resets, an access in the first cycle after each reset
                  ends, and closed ports from the edge given in the interface (DR-1, DR-16,
                  DR-19, SR-5, SP-3)
faults            every fault code and their order, write permission on hits and misses,
                  single and double errors by injection, table reads that correct a flipped
                  bit at each of the 64 word positions, the cache's fill, hits and
                  round-robin replacement in every slice seen through the corrected flag and
                  ``ECC_CORRECTED``, a double error beside a migrating entry with repair and
                  retry, media block reuse after a write with a stalled queue, the register
                  map's decode, and every bit of ``WINDOW`` inverted in every slice (DR-4,
                  SR-1, SR-3, SR-6)
backpressure      the first grants of the R arbiters after reset, with slices 0 and 3
                  answering ports 1 to 3 in the same cycle, and two slices answering each
                  port while it stalls, both in round-robin order, then random ready on every
                  media and fabric response port and random read data during a copy, and each
                  port alone sending to the other three slices while its own slice is idle
                  (DR-12, DR-14)
onebank           every lookup misses on one bank (banks 0, 5, 2 and 7 in slices 0 to 3)
                  while entries of that bank are written (DR-7, SP-1)
dirwrite          every lookup misses while directory words are written, and every slice
                  takes one directory write per 16 cycles (DR-7)
tablewrites       24 back-to-back entry writes to one slice with pairs in one word and one
                  entry twice, as many writes outstanding as the register map allows spread
                  over four slices, directory remapping under traffic, eight entry writes to
                  one slice behind a stalled channel, of which the slave takes seven (two
                  made on the two drain trackers, one in the slice, four waiting) and answers
                  none until the channel moves, every write read back, and words at row 0
                  and at every one-hot row of every bank read back (DR-13, SR-4, SP-2)
random            a seeded mix of traffic over mapped and faulting blocks, entry and directory
                  writes, injected single errors, back-pressure phases, resets of ``clk`` alone
                  and a migration, run with seeds 1 and 2
scenarios         the protocol models' counterexamples below as directed cases on slice 0
================  ===========================================================================

The workload run prints ``FIGURE translations_per_kcycle``, ``FIGURE hit_latency_max``,
``FIGURE miss_latency_max`` and ``FIGURE table_writes_per_kcycle``, measured in a steady
window. The goals are 4,000 translations per thousand cycles, the bounds of 12 and 16
cycles, a latency of exactly 11 cycles without contention, and 250 table writes answered per
thousand cycles, which is one per 16 cycles in each slice (SP-2). The onebank and dirwrite
runs print their own throughput figures, against the rates given under `Slots`_.

Sign-off takes at most twelve runs, and all of them together must finish in 40 seconds,
so a directed check joins the run whose set-up it shares rather than adding a run. The
cache check of the faults run, for example, writes 64 words into each slice with one
flipped bit each, at every bit position in turn. A lookup that misses then reads a
corrected word and sets the command's corrected flag, while a hit reads no SRAM and leaves
it clear, so every request shows whether it hit. Refused reads never fill the cache, and
``ECC_CORRECTED`` counts the misses among them.

Two Murphi models check the protocols at the smallest size at which requests collide. The
migration model covers the engine, the owner slice's input with its steering, holds and
fence snapshot, the egress queues, the old and new media channels, software's table writes
and a reset of ``clk`` alone at any point. The pipeline model steps S0 to S5 and the output
queue cycle by cycle, with the cache and its fills, invalidation by table writes and by the
broadcast, the parked table write with its slot hold, and the held writes behind the
two-entry S0 station. They check ownership, data, order and deadlock. ``make model`` runs
them outside CI in about four minutes. Three runs must pass, and seven runs, each with one
rule that we rejected, must fail with their own message:

======================  =========  ================================================================
Run                     Model      Result that it must give
======================  =========  ================================================================
``migration``           migration  passes, with two resets of ``clk`` alone in a run
``pipeline``            pipeline   passes, with two table writes in a run
``pipeline_long``       pipeline   passes, with more requests than output queue credits
``fence``               migration  fails with a fence that waits only for old-steered writes (SR-2)
``retire``              migration  fails with an end of copy that waits only the pipeline depth
                                   (SR-3)
``reset``               migration  fails when a half-accepted copy write is resent whole (SR-5)
``reset_to_watermark``  migration  fails when ``R`` returns plainly to ``W`` after a reset (SP-3)
``early_rewrite``       migration  fails when the rewrite comes before the slice sees the final
                                   ``W`` (SP-4)
``response``            pipeline   fails with a write response a fixed delay after the write
                                   (SR-3)
``spacing``             pipeline   fails when writes to a slice are spaced but not held for the
                                   previous one (SR-4)
======================  =========  ================================================================

Every counterexample is written up as a directed case of the testbench in ``tests/cases``.
The protocol models' own notes give their sizes, what they leave out and what their writer
had to decide. The pipeline model was written for a slice that takes its next table
operation only after answering the previous one, so the two drain trackers and the response
queue behind ``tbl_accept`` are checked by the testbench alone.

Beside sign-off's own checks, the project's own scripts cover the targets that sign-off does
not measure:

====================================  =====================================================
Script                                What it holds
====================================  =====================================================
``flow/check_floorplan.tcl``          the placed slice and the flow's settings against the
                                      starting utilization, aspect ratio, keep-outs, pin
                                      sides, macro orientations, pair channels, scan chains
                                      and routing layers, in CI, and a slice with one bank
                                      turned must fail it
``scripts/scan_check.py``             a shift simulation of 256 bits through every chain of
                                      the slice and the top, traced from the layout
``scripts/xprop_check.py``            a short four-state simulation of the top, on the RTL
                                      and on the netlists, in which no control output is
                                      unknown after reset
``scripts/timing_check.py``           flat setup and hold across the top and its slices with
                                      each level's extracted parasitics, in every mode at the
                                      slow, fast and typical corners, and the slice's port
                                      budgets against every placement
``scripts/census_check.py``           at least 90% of flops behind clock gates and at most
                                      25% SLVT cells, in the slice, the top and the whole
                                      design
``scripts/power_check.py``            standard-cell power of the idle window at most 15% of
                                      that of the workload window, on the routed netlists
``scripts/ir_check.py``               the static IR drops of the slice and the top added, at
                                      most 3%
====================================  =====================================================

The top's trial global route and the clock tree report of both trees go into the run
records.

RTL freeze
----------

The RTL was frozen at commit 782788f. Both levels have reached GDS and a whole sign-off
run in both modes from it, the testbench reaches 99.4% of lines and 97.7% of branches at
the slice and 98.7% and 97.5% at the top, and it catches 28 of 30 mutants at each level.
From here on an RTL change needs a reason from a report, a review or a failing test, and
its commit message names it.

The top's RTL changed after the freeze at the copy channels and the E stations (commit
a65e4d1), because every release's worst setup path at the top ran from a media input into
a clock gate's enable (`Media pin stations`_). The slice's RTL is unchanged. At that commit
the testbench reaches 99.2% of lines and 98.5% of branches at the top and catches 28 of 30
mutants (19 of 20 in control logic).
