CAS sequencer specification
===========================

The CAS sequencer executes 64-bit compare-and-swap lanes from the four
cluster ports of a GPU shader cluster at the owner L2 bank of each address.
Eight identical slices, one per bank, keep the lanes of every address in
order of arrival, hold the lanes that meet a busy line and retry only the
oldest lane of each address. A shared top holds the request and return
crossbars, the AXI4-Lite register port and the clock and reset distribution.

The block is implemented in the ASAP7 PDK and closes at 800 MHz on an
automotive grade set-up (SS, 0.63 V, 100 C, 5% OCV and a 4% late aging
derate). The plan counts about 208,000 placed standard cells and 32 SRAM
macros. What is seen at the ports and registers is specified in the
Interface document, and the rules for the SoC around the block are in the
Integration notes.

Levels and names
----------------

The level, clock and mode names are fixed, because the sign-off
configuration and the locked limits use them.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells
   * - top
     - ``cas_sequencer``
     - 1
     - 16,000 of its own planned, 19,957 with 3,378 flops in the latest
       synthesis
   * - slice, hardened
     - ``cas_slice``
     - ``u_slice0`` to ``u_slice7``
     - 24,000 planned, 28,531 with 8,949 flops in the latest synthesis,
       and four macros

The sign-off configuration plans 48,000 cells a slice and 32,000 at the
top, twice the estimates above, and its size check allows 1.5 times the
planned count. The synthesized counts (28,515 and 19,948 logic cells, as
that check counts them in run 014) are also within 1.5 times the estimates
themselves.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - port ``core_clk``
     - 1.25 ns
     - func
   * - ``axil_clk``
     - output of the AXI clock gate, every second ``core_clk`` pulse
     - 2.5 ns
     - func
   * - ``scan_clk``
     - port ``core_clk``
     - 10 ns
     - shift

The slice is instantiated with its default ``TABLE_DEPTH`` of 26 and no
parameter override, and it elaborates for depths of 16 to 48. The depth is
derived in Slice units, Bank channel and credits. Shared widths
and depths are in the package ``cas_pkg``. Bank N is served by
``u_sliceN``, and the owner slice of a lane is ``addr[8:6]``.

Function
--------

Lanes and responses
~~~~~~~~~~~~~~~~~~~

A lane carries a 40-bit address, a 64-bit compare value, a 64-bit swap
value and a 16-bit tag, 184 bits in all. The bank reads the 64-bit word at
the address, writes the swap value if the word equals the compare value,
and returns the old word. The sequencer returns that old word and the
lane's tag on the lane's own cluster port, whether the compare matched or
not, and the cluster tells success from the returned value. A bank may
instead answer with a NACK when the line is busy, and the lane is then
retried.

Two lanes have the same address when all 40 address bits are equal. The
sequencer does not interpret the address beyond that comparison and the
owner bank field ``addr[8:6]``.

Each cluster port accepts at most one lane a cycle. Each slice accepts at
most two lanes a cycle from the request crossbar and issues at most one CAS
a cycle to its bank. Responses of one port can return in any order, and the
tags tell them apart.

Ordering
~~~~~~~~

A lane's age is its order of acceptance at its slice. Of two lanes accepted
by a slice in the same cycle, the one on ``req0_`` is older than the one on
``req1_``. Lanes of one port to one slice keep the port's order, because
the port queue and the crossbar are in order. Lanes of two ports to the
same address take the order in which the request crossbar grants them,
which is not specified further.

Every lane in a slice belongs to the chain of its address, with the oldest
lane at the head. Only the head of a chain is ever at the bank. A lane to an
address that already has a table entry links behind the chain's tail and
waits. A successful CAS retires the head, its old value is returned, and
the next lane of the chain becomes the head.

A NACKed head stays the head and retries after its backoff. The
requirements state both that a NACKed lane links behind its address's tail
and that no lane passes an older lane to its address. With a chain of head
H and waiting lane W, moving a NACKed H behind W would let W reach the bank
first. The sequencer therefore reads the NACK rule as follows. Ordering
wins, so a NACKed head keeps its place. When no other lane waits, the NACKed
lane is both head and tail, and the next lane of its address links behind
it, which is the case the requirements describe. As a result, lanes of one
address reach the bank in their slice acceptance order, one per bank round
trip. One CAS a cycle per slice holds for lanes of distinct addresses.

Backoff and age
~~~~~~~~~~~~~~~

A head that receives its r-th NACK (r counts to 15 and then saturates)
waits

   b = min(255, BACKOFF << min(r - 1, 3))

``core_clk`` cycles, where BACKOFF is the register of that name. The first
NACK therefore waits BACKOFF, the second twice, the third four times and
every later one eight times as long, up to 255. Let R be the edge at which
the slice samples the NACK. The backoff is loaded at R+1, the head is
eligible in the cycle after edge R+1+b, and the bank samples its retry at
edge R+5+b at the earliest. When the slice holds no fresh lane and no other
eligible head, and has a credit and an egress slot for the head's port, the
bank samples the retry at exactly R+5+b.

A NACK sampled at edge R uses the BACKOFF value written at an AXI clock
edge w with w <= R-2. A backoff already counting keeps its count when
BACKOFF is written. The NACK count r is cleared when the head changes.

A head that is waiting, whose backoff has expired and that is not at the
bank is a retry head. This includes a promoted successor and a fresh lane
that was not issued in its issue cycle. Only the issue of a head that has
received a NACK counts as a retry (counter 4).

A lane's age is the number of busy cycles since its table cycle, where a
busy cycle is one in which the slice holds a lane. In a loaded slice every
cycle is busy. A head is aged when its age exceeds AGE_LIMIT, from the edge
T+AGE_LIMIT+1 on, where T is the edge that ends its table cycle. An
AGE_LIMIT written at AXI clock edge w applies to the age checks from edge
w+4 on. A lower value therefore ages every head whose age exceeds it at
w+4, and a higher value leaves a head whose age does not exceed it no longer
aged.

The issue arbiter takes the fresh lane first, unless the retry candidate,
the oldest eligible head picked in the cycle before, is aged. A head that
becomes eligible in the cycle in which a fresh lane of its port can take the
freed slot is issued after that lane. Retry heads go oldest first, in the
order of acceptance at the slice, whatever table entries they hold and
however long they have waited, except for the cases among overdue heads,
those older than AGE_LIMIT+513 busy cycles, that Age and order gives.
Consider a slice that holds a fresh lane in every cycle and has credits and
egress slots to spare. A fresh lane that loses its issue cycle, or a NACKed
head whose backoff has ended before it is aged, reaches the bank exactly
AGE_LIMIT+2 cycles after the cycle in which it would have been issued as a
fresh lane. For a lane accepted by a cluster port at edge t whose table
cycle ends at t+3 (no other lane ahead of it in the slice), the bank samples
it at edge t+AGE_LIMIT+8, against t+6 as a fresh lane. A NACKed head whose
backoff ends after it is aged is sampled at exactly R+5+b. A successor that
is aged while its head is at the bank keeps its flag when it is promoted,
and the bank samples it at exactly R+6, ahead of the fresh lanes, when no
eligible head is ahead of it in the order of Age and order. R is the edge
at which the slice samples the head's response.

Throughput
~~~~~~~~~~

The request crossbar grants up to two of the four ports a cycle to one
slice, so a port waits only when three or more ports want the same slice
in one cycle. A slice's table takes one lane a cycle, so ports that load
one slice together share one lane a cycle.
A behavioural model of this arbitration accepted 98.5% of offered lanes per
port with uniformly random banks at full load, against 82% with one lane a
slice. The workload run of the testbench at commit decfae0 measured 98.36%.

A slice issues one CAS a cycle while it holds a bank credit and its egress
can reserve a slot for the lane's port. At the longest bank round trip a
table entry is reused after 26 cycles and an egress slot is issued on again
27 cycles after its issue edge, so the 26 entries and the pool of 32 slots
sustain one new address a cycle. A port may hold at most 16 slots, which
lets one port alone issue 16 CAS in 27 cycles (0.59 a cycle), and two or
more ports that share the load evenly keep the slice issuing every cycle.
The workload run of the testbench at commit decfae0 measured one CAS in
every cycle with all four ports loading one slice.

Pipeline
--------

A lane to an idle address, without contention, passes these registers.
Edge t is the ``core_clk`` edge at which the cluster port accepts the lane.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register written
     - Work in the cycle before the edge
   * - t
     - port queue (top)
     - lane accepted, owner slice decoded from ``addr[8:6]``
   * - t+1
     - slice ingress queue
     - request crossbar grant and lane select
   * - t+2
     - table lane register and match vector
     - address compared with every registered table entry
   * - t+3
     - table entry, macros A to C, fresh register
     - entry allocated or lane linked, with the bypass of the last write,
       and one bank response applied
   * - t+4
     - issue register
     - fresh lane or retry head chosen, credit and egress slot taken
   * - t+5
     - bank request register
     - request loaded, driven on ``bank_req_*`` in the next cycle

The bank samples the request at edge t+6, so the path takes six cycles from
acceptance, against the target of eight in Targets.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Content
   * - ``port_ingress``
     - ``u_port_ingress0`` to ``3``
     - two-entry in-order queue at each cluster port (head and spare), owner
       slice decode, registered ``clN_req_ready``
   * - ``request_xbar``
     - ``u_request_xbar0`` to ``7``
     - two 4:1 lane selects above slice N, and the request arbiter
       (``u_arbiter``)
   * - ``return_xbar``
     - ``u_return_xbar0`` to ``3``
     - two-grant round-robin over the slices for one port, with a queue of
       four and the output register at the port
   * - ``axil_regs``
     - ``u_axil_regs``
     - AXI4-Lite slave on ``axil_clk``, the settings registers and the
       counter read state
   * - ``register_bridge``
     - ``u_register_bridge``
     - ``core_clk`` side of the register port: settings copies, counter read
       launch and reply capture
   * - ``axil_clock``
     - ``u_axil_clock``
     - phase register and the AXI clock gate ``u_gate``
   * - ``reset_pipe``
     - ``u_reset_pipe``
     - core and AXI reset pipelines, and the source of STATUS

Port queue
~~~~~~~~~~

Each cluster port has a two-lane in-order queue whose head is always in the
same register. The lane's owner slice is decoded to a one-hot vector when
the lane is captured. ``clN_req_ready`` is a register that is 1 when the
core is out of reset, CTRL.enable is 1 and the spare entry will be empty
after the edge. A port therefore keeps one lane a cycle while its head is
taken every cycle. A head can be granted only by its own slice's arbiter.

Request arbitration
~~~~~~~~~~~~~~~~~~~

Each slice has a two-grant round-robin arbiter over the four port heads
that want it. A two-bit pointer names the port of highest priority, and
the search runs from the pointer upward, modulo four. The first requester
found is granted on ``req0_`` if ``req0_ready`` is 1, and the next one on
``req1_`` if ``req1_ready`` is 1 and ``req0_`` was granted. After two
grants the pointer moves to the port after the second, after one grant to
the port after the first, and it stays where it is when nothing is granted.
Three ports that load one slice then get two thirds of the cycles each.
``req0_valid`` and ``req1_valid`` are driven only when granted, and the
grant takes the head from its port queue at the next edge.

The grant loop, from a port's head to a slice's arbiter and back to the
port queue, is the top's longest path. The arbiters are the only cells of
that loop besides the port control flops, so they are placed together in
the middle of the band, and the lane selects of slice N above slice N.

Return path
~~~~~~~~~~~

Each cluster port p has a two-grant round-robin arbiter over the eight
slices that offer a response for p (``rsp_valid`` with ``rsp_port`` equal
to p). The search runs from the priority pointer upward, modulo eight, and
the first and second requesters are found in parallel, by a prefix count
over the requests at or above the pointer followed by those below it. The
pointer is kept as a mask of the slices at or above it, and moves to the
slice after the second one taken, or after the first when only one is
taken. The grant is the slices' ``rsp_ready[p]``, so ``rsp_ready`` depends
combinationally on the slices'
``rsp_valid`` and ``rsp_port`` and on top registers, never on
``clN_rsp_ready``. Behind the arbiter the port has a queue of four
responses and the output register, which is loaded from the queue or
straight from the first grant when the queue is empty. Two registered room
flags say whether one or two more responses fit, counted as if nothing
leaves in the next cycle. A port sustains one response a cycle while
``clN_rsp_ready`` is 1, and a stalled port holds five responses at the top.
The four ports' arbiters are independent.

Slice units
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Content
   * - ``slice_ingress``
     - queue of four lanes, two writes and one read a cycle, and the
       registered readies
   * - ``hot_table``
     - ``TABLE_DEPTH`` entries with the chain of each hot address, the
       compare, allocation and link, the bank response update, the age
       order and the retry pick
   * - ``retry_queue``
     - 128 lane records over four two-port macros at one index, and a
       128-bit free map
   * - ``issue_arbiter``
     - fresh register, retry candidate and issue register
   * - ``bank_channel``
     - credit register and counter, request register and response register
   * - ``slice_egress``
     - pool of 32 response slots, the reservations of each port, the offer
       register to the return crossbar and the handshake register
   * - ``slice_stats``
     - the eight event counters and the counter chain register
   * - ``sram_128x64_2p``
     - wrapper of ``fakeregfile_128x64`` with one write and one read port a
       cycle and gated macro clocks
   * - ``clock_gate``
     - wrapper of the ICG cell ``ICGx1_ASAP7_75t_R``

Ingress
~~~~~~~

The ingress queue holds four lanes and takes ``req0_`` before ``req1_``.
The table takes the queue's head in every cycle, unless the lane in the
table's lane register waits for an entry (see Table cycle). Table entries
are not reserved at acceptance, but retry-queue indexes are. Index room is
a registered count of the indexes that are neither held nor reserved. Each
accepted lane takes one, and an index returns one in the cycle after its
lane retires.

``req0_ready`` is 1 when one queue slot and one index are left after the
cycle, and ``req1_ready`` when two of each are left, so ``req1_ready``
implies ``req0_ready``. The queue's head counts as leaving at the next edge
only when the table holds a spare entry and one more entry is free, so the
readies never depend on the lookup of the lane in the table.

Address table
~~~~~~~~~~~~~

An entry holds the chain of one hot address in 136 flops. The bank id of a
request is the entry's number, because only one lane of an address is at
the bank at a time, and a response therefore finds its entry without a
search.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - valid
     - 1
     - entry holds a chain
   * - address
     - 40
     - the chain's address
   * - head index
     - 7
     - retry-queue index of the head lane
   * - head tag, head port
     - 16, 2
     - so that a response reads no macro
   * - head stamp, head overdue
     - 10, 1
     - low bits of the head's stamp, and a flag set when it is overdue
   * - in flight
     - 1
     - the head is at the bank
   * - backoff
     - 8
     - down counter after a NACK, with a registered flag for nonzero
   * - retries
     - 4
     - NACKs received by the head, saturating at 15
   * - successor valid
     - 1
     - the successor fields hold the second lane
   * - successor index, tag, port, stamp, overdue
     - 7, 16, 2, 10, 1
     - the second lane of the chain
   * - tail index
     - 7
     - last lane of the chain
   * - tail is successor
     - 1
     - the chain has exactly two lanes

A chain of one lane has no valid successor. A chain of two has a valid
successor that is also the tail. From the third lane on, lanes are linked
through macro D, in which the word at index q holds the lane after lane q.
Beside the entries the table keeps the spare entry (chosen a cycle ahead,
the lowest free entry at the edge where a lane allocates or no spare is
held), the entry written by the previous lane, the entry promoted in the
previous cycle, the entry whose successor is being refilled, the age order
of the heads (one bit for each pair of entries, 325 at 26 entries), the
busy-cycle counter for the age stamps, the age threshold and a copy of
AGE_LIMIT.

Table cycle
~~~~~~~~~~~

The table handles one lane and at most one bank response a cycle. The
lane's address is compared with every registered entry in the cycle before,
while the lane moves from the ingress queue to the lane register. In the
table cycle the hit vector is that registered match, masked with the
entries that are still valid, or the entry written by the previous lane if
the previous lane had the same address. The valid mask covers entries freed
at the last edge, and the second term covers an entry allocated or linked at
the last edge. No other bypass is needed, because an entry allocated at the
last edge was the spare and invalid during the compare. A lane that hits no
entry allocates the spare entry, becomes its head and goes to the fresh
register.

A lane that hits no entry while the table holds no spare entry waits in
the lane register, and the ingress queue behind it holds. Nothing is
allocated while it waits, so it cannot gain a hit, and its lookup stays
valid. It allocates at the second edge after an entry is freed, when the
freed entry has become the spare. A lane that hits an entry never waits.
The table relies on that hold: a lane that arrived beside a waiting one
would find the previous lane's entry through the same-address term, and
that entry may no longer be valid, so that the lane would be linked as the
successor of an entry without a head.
Counter 6 counts the cycles in which every entry is in use.

A lane L that hits entry e is linked as follows, where the response column
is the bank response for e applied in the same cycle.

.. list-table::
   :header-rows: 1

   * - Chain before
     - Response for e
     - Result
   * - head H alone
     - none or NACK
     - L becomes the successor and the tail
   * - head H alone
     - success
     - H retires, L becomes the head and goes to the fresh register, and
       the entry stays valid
   * - H and successor S, S the tail
     - none or NACK
     - D[S] is written with L, and L becomes the tail
   * - H and successor S, S the tail
     - success
     - S becomes the head, L becomes the successor and the tail, and D is
       neither read nor written
   * - H, S and more lanes up to tail T
     - none or NACK
     - D[T] is written with L, and L becomes the tail
   * - H, S and more lanes up to tail T
     - success
     - S becomes the head, D is read at S to refill the successor, D[T] is
       written with L, and L becomes the tail
   * - successor refill in progress
     - none
     - D[T] is written with L, and L becomes the tail

Without a lane, a success frees the entry of a lone head, makes S the only
lane of a two-lane chain, or makes S the head and reads D at S for a longer
chain. A NACK leaves the head in place, clears its in-flight flag, counts a
retry, loads the backoff and releases the egress slot that its issue
reserved. A retiring head's retry-queue index returns to the free map at the
edge of its table cycle.

When the head retires, the new head's port, tag and stamp come from the
successor field, so the arbiter can check the egress slot of its port and
its age at once. In the cycle after a retire with a longer chain, the
successor fields are loaded from the D word, and tail is successor is set
when the D word's index is the tail, unless a lane links in that cycle. The
entry needs no successor during that cycle, because its new head is not at
the bank and cannot retire, so the refill causes no stall.

The only case in which a link write and the refill read would meet at one D
index is the two-lane chain whose head retires while a lane links. That
lane is loaded straight into the successor field, which is the same-cycle
forward of the D write, and D is never read and written at one index at one
edge.

Issue
~~~~~

A lane that allocates an entry, or becomes the head of a retiring lone
head's entry, is held in the fresh register and issued in the next cycle.
Retry heads are picked a cycle ahead. In cycle t the table picks the oldest
eligible head, macros A, B and C are read at its index, and the candidate
register takes its entry, port and aged flag. In cycle t+1 the macro data
meets the candidate, the arbiter decides, and the issue register is written
at the end of the cycle. A candidate that is not issued is replaced by the
next pick. A head is eligible in cycle t when its entry is valid, it is not
in flight, its backoff is 0, it is not the fresh lane, it was not promoted
in the previous cycle, it is not being issued in cycle t, and the egress can
reserve a slot for its port.

The fresh lane is ready when the egress can reserve a slot for its port and
a credit is held.
The candidate is ready under the same conditions. The candidate issues if it
is ready and either aged or the fresh lane is not ready, and otherwise the
fresh lane issues if it is ready. At most one lane issues a cycle. The issue
sets the entry's in-flight flag, spends a credit and reserves an egress slot
for the lane's port at the edge that writes the issue register. A fresh lane
that is not issued becomes an ordinary retry head and is eligible from the
next cycle.

Age and order
~~~~~~~~~~~~~

A 20-bit busy-cycle counter advances in every cycle in which the slice holds
a lane, and its clock is gated off while the slice is empty. A lane's stamp
is the counter at its table cycle. Stamps increase in acceptance order,
because one lane a cycle passes the table. Heads and successors keep the
low 10 bits of their stamps, and the link word in D keeps all 20.

A threshold register holds the counter less AGE_LIMIT less one, taken from
a registered copy of AGE_LIMIT. The excess of a head or a successor is the
threshold less its stamp, read as a signed 10-bit number, and equals its
age less AGE_LIMIT less two. A lane is aged while its excess is 0 or more
or it is overdue. A lane becomes overdue at the edge after its excess first
reaches 512, and stays overdue, and a promoted successor keeps the flag.
From the cycle in which its excess reaches 512, a head is ordered as an
overdue head. The excess of a lane that is not overdue is exact: a lane in
the table is past its table cycle, so its excess is at least -256, and a
lower AGE_LIMIT raises the excess by at most 255, so no lane steps over the
band of 512 to 767 in which it is marked overdue. An overdue lane is older
than AGE_LIMIT+513 busy cycles, so it is aged under every AGE_LIMIT. A lane
read back from D is judged by its 20-bit age at the refill. It is overdue
when that age exceeds the registered AGE_LIMIT plus 513, and its 10-bit
stamp gives its excess from then on.

The order of the heads is kept as one bit for each pair of entries. A head
that comes from a new lane is younger than every other head. A promoted
successor is ordered in the cycle after its promotion, and it is not
eligible in that cycle. If it is not overdue, it is older than the heads
that are not overdue and have a smaller excess, and younger than the rest.
If it is overdue, it is older than every head that is not overdue and
younger than every overdue head. As the heads age, and when AGE_LIMIT
changes, the excess of every head that is not overdue moves by the same
amount, and heads become overdue oldest first, so the pairs always form one
order and any set of eligible heads has an oldest one.

The order is the order of acceptance, except in three cases, all among
overdue lanes. A successor that is overdue when it is promoted goes behind
every head that was overdue before it, including heads accepted after it.
A lane read back from D is judged against the AGE_LIMIT of its refill, so
after AGE_LIMIT has been raised it can be found not overdue while younger
heads, marked under the lower value, are overdue, and it then goes behind
them. A lane that waits in D for 1,048,576 busy cycles or more is judged by
its age modulo 1,048,576, so it can be found neither overdue nor aged.

Bank channel and credits
~~~~~~~~~~~~~~~~~~~~~~~~

The bank answers each request, with the old value or a NACK, at most 20
cycles after it samples it, and grants 24 credits. Each request spends a
credit, and the bank returns one credit for each request that it consumed,
for a NACK as for a success, by a one-cycle pulse on ``bank_credit``. The
slice registers ``bank_credit`` and adds it to a five-bit credit counter,
which is 0 after reset. A credit pulse sampled at edge C can already be
spent by the issue register at edge C+1, before the counter has taken it.
The request register loads from the issue register in every cycle. The
response register samples ``bank_rsp_*`` and never refuses a response.

A credit spent at issue edge k goes with a request that the bank samples at
k+2. If the bank returns the credit 20 cycles later, the slice samples it at
k+22 and spends it again at k+23. Each credit therefore serves one issue in
23 cycles, and 24 credits sustain one issue a cycle at the longest round
trip with one credit spare.

An entry is held from one allocation to the next for 26 cycles at the
longest round trip: three edges from the allocation to the bank's sampling
edge, 20 for the bank, one from the response register to the free edge, one
for the freed entry to become the spare and one to allocate it. 26 entries
are therefore the smallest table that takes a new address every cycle, and
the default ``TABLE_DEPTH`` is 26. Chains whose heads wait for a retry hold
entries longer, and new addresses then wait at the table stage. Every lane
holds a retry-queue index from its table cycle to its retirement, so the
128 indexes hold the 26 lanes at the bank and about 100 lanes waiting
behind heads.

Egress
~~~~~~

The egress is a pool of 32 response slots (64-bit data, tag and port)
shared by the four ports. Each port has a reserved count, which rises at an
issue and falls when a response leaves or when a NACK is applied. The
egress can reserve a slot for a port while that port holds fewer than 16
and the four ports together fewer than 32. A bank response therefore always
has room, and a stalled port leaves at least 16 slots to the others. A
retirement writes the old value, the head's tag and its port into the
lowest free slot at the table-cycle edge.

``rsp_valid``, ``rsp_port``, ``rsp_data`` and ``rsp_tag`` are the offer
register, which is loaded in every cycle in which a slot holds a response
other than the one on offer. ``rsp_ready`` only sets the handshake register,
``taken``, at the edge of the handshake. The slot that left is removed and
its reservation released at the next edge, and the offer loaded meanwhile
never repeats the slot that was on offer. The next offer is therefore
chosen from registered state only. The ports take turns, starting at the
port after the current ``rsp_port`` and taking the current port last, and
within a port the slots take turns from the one after that port's last
offer. A response is never offered in two consecutive cycles, an offer that
is not taken is made again later, and a stalled port never blocks another.
The slice still sends one response a cycle while it holds two or more. A
bank response sampled at edge R is written to its slot at R+1, offered from
R+2 and can leave at R+3 at the earliest. At the longest round trip a slot
reserved at issue edge k is released at k+26, so the next issue on it is at
k+27 at the earliest.

Counters and counter chain
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has the eight event counters of the register map, 32 bits wide,
wrapping and cleared by the slice reset. They are read over a narrow chain
that starts at the register bridge, passes through slices 0 to 7 with one
register in each and returns to the top. A request carries a valid flag, a
done flag, a hop count (the slice number), the counter number and 32 data
bits. A slice that sees a valid request with done clear and a hop count of
0 puts the selected counter into the data field, sets done and keeps the
hop count of 0. It forwards
any other request that is not done with the hop count less one, and passes
a done request unchanged. The slices are identical and need no index.

The counters add their events one cycle late, because the event bits are
registered before the adders. Counter 3 counts the handshake register, so
it adds a response two cycles after its handshake. The edge at which each
counter shows its events is given in the Interface document, section
Counters.

A counter read accepted at AXI clock edge n, which is core edge c, is
launched from the register bridge at c+1, leaves slice 7 after c+9, is
captured by the bridge at c+10 and answered with ``axil_rvalid`` from AXI
clock edge n+6. The round trip is 12 ``core_clk`` cycles, six AXI clock
edges.

Memories
--------

Each slice holds four ``fakeregfile_128x64`` macros (128 words of 64 bits,
one write and one read port) at one index, the lane's retry-queue index.
The ``sram_128x64_2p`` wrapper gates each macro clock with its access
enable, which also drives the macro's read or write enable. The write mask
is all ones. A read at the edge that writes the same word returns the old
word, and the read data holds between reads.

.. list-table::
   :header-rows: 1

   * - Macro
     - Word
     - Written at the end of the table cycle
     - Read
   * - A
     - port (bits 57 to 56), tag (55 to 40), address (39 to 0)
     - every lane, at its index
     - retry pick, at the head index
   * - B
     - compare value
     - every lane, at its index
     - retry pick, at the head index
   * - C
     - swap value
     - every lane, at its index
     - retry pick, at the head index
   * - D
     - stamp (44 to 25), tag (24 to 9), port (8 to 7), index of the next
       lane (6 to 0)
     - a lane that links behind a tail that is not the head, at the tail's
       index
     - retirement of a head with three or more lanes, at the promoted
       successor's index

Each macro is read and written at most once a cycle. A bank response reads
no macro, because the entry holds the head's tag and port, and a fresh lane
is issued from the table's own registers. Only a head retries and a NACKed
head stays the head, so the retry count lives in the entry, and D holds the
links with the port, tag and stamp of the linked lane.

The free map (128 bits, all free after reset) gives a registered spare
index, the lowest free one, chosen a cycle ahead. Every lane takes the
spare in its table cycle. An index is returned when its lane retires and
can be the spare again two cycles later.

Clocking
--------

``core_clk`` runs at 800 MHz. ``axil_clk`` is ``core_clk`` through the AXI
clock gate, which passes every second pulse, so it runs at 400 MHz and is
synchronous to ``core_clk``. It is high for 625 ps of its 2,500 ps period.
The gate's enable is a ``core_clk`` register that samples the input
``axil_phase``, and the gate passes the ``core_clk`` pulse of the edge
after the one at which ``axil_phase`` was sampled as 1. An AXI clock edge
is therefore the ``core_clk`` rising edge that follows an edge at which
``axil_phase`` was sampled as 1. The SoC's clock controller drives
``axil_phase`` 1, 0, 1, 0 in step with the divided clock that it gives its
other AXI4-Lite agents, so the AXI port is timed against ``axil_clk`` with a
known phase at the boundary. The gate's test enable is ``scan_en``.

Neither reset touches the AXI clock gate or its phase register. A core
reset therefore leaves ``axil_clk`` at 400 MHz, and an AXI transfer in
progress completes. The phase register has no reset and follows
``axil_phase`` from the first edge.

Signals between the two clocks need no synchronizer, and every crossing is
a register-to-register path of one ``core_clk`` period at most.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Rule
   * - CTRL.enable, BACKOFF, AGE_LIMIT
     - AXI to core
     - copied in every ``core_clk`` cycle, with no reset and no gate
   * - core in reset
     - core to AXI
     - a level of at least 12 ``core_clk`` cycles, seen at six AXI clock
       edges or more
   * - counter read request
     - AXI to core
     - a level, launched once on its rising edge
   * - counter reply
     - core to AXI
     - a level, held until the core sees the request end

In shift mode ``scan_en`` is 1 while the chains shift, every clock gate is
held open by its test enable, and the AXI registers shift on ``scan_clk``
through their gate. No ``axil_clk`` is defined in that mode. The capture
edge after the last shift follows the fall of ``scan_en`` within one
``scan_clk`` period, so the shift mode times ``scan_en`` as data against
``scan_clk``, setup and hold, with the scan ports' budget of 2.5 ns at the
top and 2.55 ns at the slice pin: through the port, the band's scan enable
tree, each slice's own branch and the scan enable pins of the scan flops
and the test enables of the clock gates. The functional mode holds
``scan_en`` at 0.

Clock tree
~~~~~~~~~~

The ``core_clk`` pin is placed in the middle of the north edge. A
three-level H-tree across the band feeds the eight slice clock pins and the
band's register groups, with its trunks on M5 to M7. Each slice takes its
clock at the middle of its north edge, and its trunk runs on M5 and M6 to
its clock gates and leaf buffers.

The top balances registers, not pins. Let G be the latency from the
``core_clk`` port to the band's clock gates, B the insertion delay from a
band gate to its registers, and S the insertion delay from a slice's clock
pin to its registers. Each slice clock pin is reached at G - (S - B), that
is, earlier than the band's gates by the slice's insertion delay less the
band's, and the slice's registers then see the same latency as the band's.
S is taken from the timing view of the routed slice at each corner, as the
mean of its shortest and longest clock paths. The view of run 007 gives 265
to 323 ps at SS (about 295 ps mean), 198 to 242 ps at TT and 160 to 197 ps
at FF. With B about 50 ps, the slice pins lead the band gates by about
245 ps at SS, and the band gates need that much more delay than the slice
pins in the top's tree. The trees of both levels, the H-tree and the delay
chains are LVT cells, so that both levels scale alike from corner to
corner, and the derate spread on the latency stays small. The target holds
when the mean latency of each slice's registers is within 30 ps of the
mean latency of the band's registers at SS and at FF, as the flat timing
across the hierarchy measures.

Resets
------

Both resets are synchronous and active low. ``core_rst_n`` belongs to
``core_clk`` and ``axil_rst_n`` to ``axil_clk``. The ASAP7 scan flops have
no asynchronous reset, so neither reset needs a synchronizer. Each reset is
registered at its pin and pipelined to the logic that it resets, and none
of the pipeline registers is reset. The pipelined reset is ORed into the
enable of every clock gate whose group has a reset, so that gated registers
receive the edge that resets them. Every ready output is low while the
logic behind it is in reset. The behaviour at the ports, edge by edge, is
given in the Interface document, section Resets.

Core reset
~~~~~~~~~~

Let E_a be the first ``core_clk`` edge that samples ``core_rst_n`` low and
E_d the first that samples it high again.

.. list-table::
   :header-rows: 1

   * - Register
     - Place
     - Low after the edges
   * - pin register
     - top
     - E_a to E_d-1
   * - slice stages 1 and 2
     - top, band, stage 2 driving every slice's ``core_rst_n``
     - E_a+1 to E_d, and E_a+2 to E_d+1
   * - band stages 1 and 2
     - top, band, stage 2 resetting the top's own logic
     - E_a+3 to E_d+2, and E_a+4 to E_d+3
   * - slice register
     - slice, at its ``core_rst_n`` pin
     - E_a+3 to E_d+2
   * - fan-out stage, seven copies
     - slice, one a unit
     - E_a+4 to E_d+3

The logic of the band and of the slices is therefore held in reset at the
edges E_a+5 to E_d+4, and both leave reset at the same edge. The banks
reset their channel ends directly from ``core_rst_n`` at E_a, and the
clusters share ``core_rst_n``. The top masks its outputs with the pin
register until the logic behind them is in reset. ``clN_req_ready`` and
``clN_rsp_valid`` are registers that sample the ``core_rst_n`` pin, and
each ``bankN_req_valid`` is the slice's request valid ANDed with the pin
register. STATUS bit 0 is set after E_a and cleared after E_d+4.

A core reset alone clears the port queues, the crossbars, the slices, the
counters and the counter chain. In the slice it clears every valid flag,
pointer, count, index room count, reservation and ready, the spare entry
and spare index, the egress slots, the credit counter and the busy-cycle
counter, and marks all indexes free.
Data registers, the age order, the stamps and the macro contents are not
reset. It keeps the AXI registers, and the configuration copies, which
reload from them every cycle, keep the programmed settings. A lane that the
bank consumed before E_a may already have changed memory, and no response
is returned for it. The credit counters are 0 after reset, and each bank
returns its 24 credits one a cycle, the first at edge E_d+8. An AXI write
during a core reset completes normally.

The minimum assertion is eight ``core_clk`` edges (E_d - E_a >= 8). Every
request, response and credit in flight at E_a must be gone by E_d, or a
stale request reaches a bank that has left reset and holds no credit for
it. The banks send nothing from E_a. The slices can still load a request
until E_a+4 and clear their request registers at E_a+5, and the pin
register masks the bank requests from E_a+1 until E_d. The mask must
therefore last until E_a+5, which needs five edges. The minimum of eight
leaves three edges of margin and keeps the core-in-reset level at 12 cycles
or more, which the AXI block sees at six AXI clock edges or more whatever
``axil_phase``.

The slices count credits from edge E_d+5, and a credit that arrives
earlier is lost for good. A bank must therefore not return a credit before
E_d+5, and the bank's first credit at E_d+8 leaves three edges of margin.

AXI reset
~~~~~~~~~

Let A_a be the first AXI clock edge that samples ``axil_rst_n`` low and A_d
the first that samples it high again. The pin register is followed by one
more stage, which holds the AXI logic in reset at the AXI clock edges A_a+2
to A_d+1. The readies and the response valids also sample the pin, so they
are 0 from A_a+1.

An AXI reset alone returns the AXI registers to their reset values and
ends every AXI transfer in progress. The core's configuration copies follow
one ``core_clk`` cycle later, so traffic continues with the reset settings.
A counter read in the chain when the AXI reset starts returns while no read
waits and is dropped.

The minimum assertion is 16 AXI clock edges (A_d - A_a >= 16). A reply
launched before A_a returns within the six AXI clock edges of the chain's
round trip, while the AXI logic is still in reset, so a read after the
reset never takes a stale reply. The minimum leaves ten edges of margin.

Both resets
~~~~~~~~~~~

The two resets are independent and may overlap in any way. When both are
asserted at their minimum lengths from any start state, the block behaves
at its ports as after power-up with the same resets.

Scan and clock gating
---------------------

Scan is full. Flip-flops are swapped for scan flops (``SDFH``) after the
floorplan and stitched by location after the first global placement. The
ASAP7 scan flop has only an inverted output, so data inverts at every flop
of a chain. A chain holds at most 700 flops, and the chain counts follow
the synthesis. The slice has 8,949 flops in its latest synthesis and has
had 8,799 to 9,813 as the RTL moved, which needs 13 to 15 chains. It has
14 chains, of 639 and 640 flops in the routed slice. The top's own 3,378
flops need at least five chains, and six are used, about 563 flops each,
so there are 118 chains in all. ``scan_in[s*14+c]`` and
``scan_out[s*14+c]`` are chain c of slice s, and bits 112 to 117 are the
top's own chains. The widths come from ``cas_pkg``.
In the RTL the top's own scan inputs are unread and its scan outputs are
tied to 0, and its chains exist only in the layout. ``scan_en`` is buffered
as a tree and drives every clock gate's test enable.

Every register group that holds state while idle is clock gated: table
entries, pipeline stages, queue registers, counters and crossbar registers.
The enables come from valid or update conditions, ORed with the pipelined
reset where the group has one. Gates sit at the root of their groups, so
that in idle only the trunk toggles, and idle standard-cell power stays
within 15% of full load.

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Groups
   * - slice
     - 214
     - five a table entry (address, head, successor, tail, state), 32 egress
       slots, four ingress slots, eight macro clocks, eight counters, and
       32 control and pipeline groups
   * - top
     - 32
     - head and spare lane of each port queue, the output register and the
       four queue slots of each return port, counter reply, settings and
       read data registers, and the AXI clock gate

The macro clock gates carry no reset term, because the macros hold no state
that a reset must clear. The AXI clock gate has none either. The reset
pipeline registers, the configuration copies and about 80 control flops at
the top are not gated.

Floorplan
---------

The first estimate took 6,000 scan flops of 0.36 um\ :sup:`2` and 18,000
other cells of 0.10 um\ :sup:`2`, 4,000 um\ :sup:`2` a slice, and gave a
slice of 53 x 179 um and a die of 480 x 240 um. At that size the slice of
the trial synthesis would start near 69% utilization, so the sizes were
derived again from the netlist at the chosen table depth, 27,699 cells and
8,799 flops, with a slice core of 12,048 um\ :sup:`2` at 54%. They are
checked again whenever the RTL moves. The table gives the check for the
latest synthesis, 28,531 cells and 8,949 flops, which still fits the slice.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - slice cells
     - 4,659 um\ :sup:`2` synthesized, and 0.0729 um\ :sup:`2` for each of
       the 8,949 flops when it is swapped for a scan flop
     - 5,311 um\ :sup:`2`
   * - slice macros
     - four of 8.36 x 33.6 um
     - 1,124 um\ :sup:`2`
   * - taps
     - 2,284 ``TAPCELL`` of 0.029 um\ :sup:`2`
     - 67 um\ :sup:`2`
   * - slice core
     - 6,502 um\ :sup:`2` would need 12,041 um\ :sup:`2` at 54%, and the
       outline gives 58.968 x 205.2 um
     - 12,100 um\ :sup:`2`, 53.7% at the start
   * - band height
     - about 1,300 horizontal tracks (744 request wires over the full
       width, the return, grant, ``cfg_`` and ``stat_`` wires) on M4 and M6
       at 36 tracks per um and 70% use, 52 um, with room for the port
       register rows
     - 55 um
   * - die outline
     - width 8w + 7 x 6 + 2 x 3 um for slices of width w, 6 um channels and
       3 um edge strips, height h + 55 + 3 um, width twice the height, on a
       0.432 um grid (the common multiple of the 0.054 um site and the
       0.048 um M5 pitch)
     - 528.768 x 264.330 um
   * - slice
     - w x h from the outline and the slice core, with a core of
       58.968 x 205.2 um (1,092 sites by 760 rows)
     - 60.048 x 206.280 um

Layout adds its buffers to the start. The routed slice of run 007 holds
3,323 hold buffers, most of them on scan hops between clock-tree leaves at
FF, and uses 62.9% of its core without fill.

The outline is 2:1, and the channels between slices are 6.048 um wide,
within the 12 um allowed. Slice N is placed at x = 3.024 + 66.096 N um and
y = 2.970 um, and the band runs from y = 209.25 um to the north edge, 55.08
um high. The 744 request wires are the four port buses, each with the
184-bit lane, its valid and its ready.

The eight slices stand in one row along the south edge in bank order, from
bank 0 at the west to bank 7 at the east. Each slice is a strip from its
crossbar connection at the north to its bank pins at the south. The band
along the north edge holds the port registers, both crossbars, the AXI4-Lite
block at the west end and the clock H-tree. The request and return
arbiters sit in the middle of the band. ``cfg_`` and ``stat_`` run as
narrow buses along the band. The top routes over the slices only on M7,
which is vertical.

Inside a slice, the ingress is placed at the north, the table and arbiter in
the middle and the bank channel at the south. The four macros stack in a
column centred on the east edge of the core, unrotated, so that their pins,
all on their west edge on M4, face the logic. From north to south they are
D, A, B and C, which puts the links next to the table and the compare and
swap values next to the bank channel. The column has a 2 um soft keep-out on
its west, north and south sides, which global placement leaves free and the
legalizer can fill with hold buffers, about five for each macro input. The
macros are placed on the M4 track grid, because pins that miss the tracks by
a fraction of the pitch have no access point. Tap cells are placed every 25
um. The slice's signal pins are on M3 and M5, at least 0.1 um apart, with
``core_clk`` and ``core_rst_n`` in the middle of the north edge between the
two groups of lane, response, settings and chain pins, and the scan pins at
the east end of the south edge after the bank pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Side
   * - cluster ports, ``clN_``
     - top, north
   * - bank channels, ``bankN_``
     - top, south, under their slice
   * - AXI4-Lite, ``axil_`` and ``axil_phase``
     - top, west
   * - ``core_clk``, ``core_rst_n``
     - top, north, middle
   * - slice chains of ``scan_``
     - top, south, beside each slice's bank pins
   * - top chains of ``scan_``
     - top, east
   * - ``req0_``, ``req1_``, ``rsp_``, ``cfg_``, ``stat_``
     - slice, north
   * - ``core_clk``, ``core_rst_n``
     - slice, north, middle
   * - ``bank_``, ``scan_``
     - slice, south

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.

Power grid and IR drop
----------------------

The supplies are VDD and VSS. The slice grid has rails on M1 and M2, straps
of 0.12 um at a 2.16 um pitch on M5 and of 0.288 um at a 4.32 um pitch on
M6, with its supply pins on M6. The M5 straps end at the core edge, to
keep them clear of the M5 signal pins, and the macros' M4 supply bars are
joined to them. The band has the same rails and straps, and the top adds
straps of 0.544 um on M7 and of 1.6 um on M9 at a 21.6 um pitch, and of
1.6 um on M8 at a 10.8 um pitch. The M7 straps join the slices' M6 pins.
The supply pins are the M9 straps. The M8 straps run at half the pitch, so
that every M7 strap over a slice meets the mesh every 10.8 um: at 21.6 um
the slice current ran along the M7 straps to the next crossing, and VSS
dropped 1.6% near slice 4 in the routed top of run 006. Each macro is
counted at 3 mW, 96 mW over the 32 macros.

The static drop of 2% per rail is shared between the levels, because their
drops add. The slice takes 0.5%, from its M6 pins to its cells and macros,
and the top takes 1.5%, from the feed points to the slice pins and the band
cells. At the typical corner of 0.7 V these are 3.5 mV and 10.5 mV. The
sign-off run of the routed slice (run 007) found 0.92 mV (0.131%) at
16.6 mW.

The feed points are the SoC's bumps on M9. The bump sites are placed on a
20 um pitch along each row and a 40 um pitch between rows, alternating VDD
and VSS, so each supply has a site every 40 um in both directions. The
sites are at x = 20 + 20k and y = 20 + 40j um inside the die, VDD for even
k and VSS for odd k. Each feed point is its site moved to the nearest M9
strap of its net.

The pitch follows from the top's share. The block draws about 300 mW at
full load (96 mW in the macros and an estimate for the cells), 430 mA at
0.7 V. Each VDD feed point then serves 1,600 um\ :sup:`2` of the die and
about 4.9 mA. With the M8 and M9 straps above and 0.40 ohm per square, a
resistor model of the mesh drops about 6.7 mV from a feed point to the
farthest crossing. This leaves about 3.8 mV of the top's share for the vias
down to M6, the M7 straps and the band's rails. A 60 um pitch would take
about 16 mV in the mesh alone, and straps at half the pitch would bring the
mesh to about 4 mV. The current was an estimate. The sign-off run of the
top (run 011) takes the workload's power instead, 147.9 mW at TT with the
macros, about half the estimate, and finds 5.69 mV (0.813%) on VDD and
6.38 mV (0.911%) on VSS.

Timing and the grade
--------------------

Grade set-up
~~~~~~~~~~~~

The grade set-up script (``flow/grade.tcl``) reads the installed PDK at
build time and only tightens it. It checks every cell library of each
corner for its voltage, temperature, units and default transition limit,
and writes the derates, the transition limits, the library lists of each
corner and the dont-use list. It fails on any value looser than the PDK's
or the grade's.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - setup corner
     - SS, 0.63 V, 100 C
   * - hold corners
     - SS, and FF at 0.77 V and 0 C
   * - late cell derate
     - 1.092 (1.05 OCV times 1.04 aging)
   * - late net derate
     - 1.05
   * - early cell and net derate
     - 0.95
   * - macro derate, typical view only
     - 1.144 late (1.10 times 1.04), 0.90 early
   * - maximum transition
     - 100 ps on data, 60 ps on clocks
   * - uncertainty
     - 38 ps setup, 8 ps hold, every clock and mode
   * - dont-use
     - flops with no scan twin (``DFFHQx4``), falling-edge and set-reset
       flops, and the fractional drive strengths

The macro ``fakeregfile_128x64`` has only a typical view (0.7 V, 25 C),
which the check lists as such, and it is derated 10% on each side before
aging. Figures that rest on that view are estimates.

RVT gives the flip-flops and the clock tree. LVT and SLVT serve timing
repair, with SLVT at most 32% of the cells.

The only timing exception is the case analysis that holds ``scan_en`` at 0
in func; in shift it is timed as data. The paths between ``core_clk`` and
``axil_clk`` are timed as ordinary single-cycle paths.

Top port budgets
~~~~~~~~~~~~~~~~

The delays are counted from the mean clock arrival at the registers. Every
port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF, and the
minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``clN_``
     - ``core_clk``
     - 600 ps
     - 600 ps
   * - ``bankN_``
     - ``core_clk``
     - 500 ps
     - 450 ps
   * - ``axil_``, with ``axil_rst_n``
     - ``axil_clk``
     - 1,100 ps
     - 1,100 ps
   * - ``axil_phase``, ``core_rst_n``
     - ``core_clk``
     - 600 ps
     -
   * - ``scan_in``, ``scan_out``, func
     - ``core_clk``
     - 600 ps
     - 600 ps
   * - ``scan_in``, ``scan_out``, shift
     - ``scan_clk``
     - 2,500 ps
     - 2,500 ps
   * - ``scan_en``, shift
     - ``scan_clk``
     - 2,500 ps
     -

In shift mode the functional ports keep the same delays against
``scan_clk``. Every cluster port output comes from a register, and every
cluster port input is captured in the first register. Each bank port
connects to a slice register through a buffer, and ``bankN_req_valid`` also
through the reset mask.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Each slice pin's budget is derived from the registers on both sides of it.
The input delay is the time that the top uses from its launching register
to the slice pin, and the output delay is the time that the top uses from
the slice pin to its capturing register. Both count from the mean clock
arrival, and the slice keeps the rest of the 1,250 ps period less the 38 ps
uncertainty, 1,212 ps.

.. list-table::
   :header-rows: 1

   * - Slice pins
     - Path outside the slice
     - Input delay
     - Output delay
     - Slice keeps
   * - ``req0_*``, ``req1_*`` lanes
     - port register, grant, 4:1 select and repeated band wire
     - 650 ps
     -
     - 562 ps
   * - ``req0_ready``, ``req1_ready``
     - grant loop back to the port registers
     -
     - 1,000 ps
     - 212 ps
   * - ``rsp_valid``, ``rsp_port``, ``rsp_data``, ``rsp_tag``
     - return select into the port register
     -
     - 1,000 ps
     - 212 ps
   * - ``rsp_ready[3:0]``
     - return arbiters, there and back, 738 ps
     - 950 ps
     -
     - 262 ps
   * - ``cfg_*``, ``core_rst_n``
     - band register to the register at the slice pin
     - 900 ps
     -
     - 312 ps
   * - ``stat_in_*``
     - chain register of the previous slice and 338 ps of wire
     - 650 ps
     -
     - 562 ps
   * - ``stat_out_*``
     - wire to the next slice and its counter select
     -
     - 900 ps
     - 312 ps
   * - ``bank_credit``, ``bank_rsp_*``
     - the top's 500 ps and 50 ps for its port buffer and stub
     - 550 ps
     -
     - 662 ps
   * - ``bank_req_*``
     - the top's 450 ps and 50 ps for its port buffer and stub
     -
     - 500 ps
     - 712 ps
   * - ``scan_in``, ``scan_out``, func
     - the top's 600 ps and 50 ps
     - 650 ps
     - 650 ps
     -
   * - ``scan_in``, ``scan_out``, shift
     - the top's 2,500 ps and 50 ps
     - 2,550 ps
     - 2,550 ps
     -
   * - ``scan_en``, shift
     - the top's 2,500 ps and 50 ps
     - 2,550 ps
     -
     -

The outputs leave registers at the north edge, and 212 ps covers the clock
to output and the pin buffer. ``rsp_ready[p]`` is the grant of port p's
return arbiter and depends combinationally on ``rsp_valid`` and
``rsp_port`` of all eight slices. The loop from a slice's response register
through the top and back into the same slice closes in 1,212 ps: 212 ps to
the pin, 738 ps in the top's wires and arbiters, and 262 ps in the slice,
where ``rsp_ready`` only sets the handshake register (170 ps from the pin to
that register at SS in the routed slice of run 007, with 10.9 ps of
slack).
The bank and scan budgets at the slice are 50 ps tighter than the top's,
because the top adds a port buffer between the slice pin and the port. At
equal figures the top would miss by that buffer's delay.

Protocol models
---------------

The ordering and replay rules between a slice and its bank are model
checked in Murphi. Both models run under ``make model``, each within five
minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - Content
     - Size
     - States
     - Time
   * - ``model/cas_channel.m``
     - messages between one slice and its bank: credits, requests, NACKs,
       responses and core resets of the bank end and the slice at different
       times
     - 3 lanes, 2 addresses, 2 credits, at most 2 core resets, values 0
       and 1
     - 61,088
     - 1 s
   * - ``model/cas_table.m``
     - the table, the free map, macros A and D, the ingress and the table
       stage, one rule firing a cycle
     - 2 entries, 4 queue slots, 3 addresses, 2 ports, ingress of 2
     - 771,910
     - 104 s

Both models check ownership (one entry per address, at most one lane of an
address at the bank, and only the head there), data (each lane gets the
memory value at its execution, on its own port), order (lanes of one
address execute and complete in acceptance order), credit conservation and
freedom from deadlock. A message that the state does not expect is an
error. Deadlock is checked as liveness, from every reachable state each
lane's completion is reachable, because the bank may NACK any number of
times. Both pass with every cover point hit. Each rule below was also
confirmed by a deliberate fault that the models catch.

The models fixed these points of the design, which are stated in the
sections above:

- The bank returns one credit for each consumed request, for a NACK as for
  a success.
- The successor refill after a retire is a cycle late and needs no stall,
  and no refill read is made when the new head is alone.
- When a lane links behind the successor in the cycle in which the head
  retires, the link must reach the refilled successor field in the same
  cycle, or the lane is lost.
- The bypass of the last write covers entries freed by a retire as well as
  entries allocated.
- The successor's port and tag are stored beside its link, or the response
  goes to the wrong port.
- The ingress readies count the retry-queue indexes of the lanes in the
  ingress and table stages.
- After a core reset the bank's first credit must come after the slice
  leaves reset, and every message in flight at E_a must be gone by E_d.
- Memory may show the effect of a lane that the bank consumed before a core
  reset.

The models leave out cycle timing of the reset (the channel model treats
the reset as phases and assumes that nothing is in flight at E_d), the
round-trip bound, two lanes a cycle at the ingress, the egress slots and
stalled ports, the arbiter's priorities, the backoff formula and the age
rule (all free choices in the models), macros B and C, the issue and bank
registers, AXI and the counter chain. The table model also differs from
the RTL in two details that give the same chains. It links the third lane
of a chain through a forwarded D write where the RTL loads it into the
successor field, and it issues a lane that links behind a retiring lone
head as a retry head where the RTL holds it in the fresh register. Like
the RTL since commit decfae0, it lets a lane wait in the table stage when
every entry is in use. Liveness does not cover the starvation of one head
by the arbiter, which the age rule handles and the testbench measures.

Verification
------------

The top-level testbench is self-checking against a reference model in
SystemVerilog, with a bank model of the stated round trip and credits that
NACKs by line, and runs these tests.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``+test=workload``
     - four ports at a lane a cycle to uniformly random banks with fresh
       addresses, then one slice loaded by all ports at a round trip of 20
       cycles, without and with 10% NACKs, then single lanes for the
       latency, then 1,000 idle cycles with clocks running for power
   * - ``+test=same_address``
     - a second lane of an address offered 0 to 34 cycles after the first,
       also behind a NACKed lone head, one address from two and four ports
       in one cycle, two-address chains from all ports with NACKs,
       back-to-back pairs from one port, two- and three-lane chains in
       every table entry with counter 4 read after each round, and in every
       entry of four slices a lane that links behind a lone head in the
       cycle in which the head retires, with the entries below held by
       heads NACKed once that must retry at exactly R+5+b
   * - ``+test=hot_nack``
     - hot addresses of one line with NACK storms, a lane NACKed 18 times,
       the backoff steps of BACKOFF 80 and of BACKOFF 130 in every entry,
       the exact issue edge of aged heads at AGE_LIMIT 20 and 36 in every
       slice, successors aged behind a head at the bank and issued ahead of
       fresh lanes once promoted, a head aged during a backoff in an
       otherwise empty slice, and 24 and then 26 waiting heads a slice,
       younger ones in lower entries, reaching the bank oldest first
   * - ``+test=full``
     - a slice that NACKs everything, with 40 distinct addresses to fill
       the table and then 192 lanes on 16 addresses to fill the retry queue,
       and 128 lanes taken by every slice after a core reset that cut 64
       NACKed lanes
   * - ``+test=no_credit``
     - one bank and then all banks keeping their credits, then credits
       returned 1 to 60 cycles after the request
   * - ``+test=rsp_stall``
     - one port never ready while the others load every slice, then random
       readies on all ports, the order in which a port returns the
       responses that two slices offer in one cycle and a slice between
       them offers in the next, and in every slice a successor of the
       stalled port promoted while that port holds its five places at the
       top and its 16 slots in the slice, which must not reach the bank
       until a response of that port leaves, while a younger head of
       another port, NACKed once, retries at exactly R+5+b
   * - ``+test=axil``
     - reset values, whole and partial writes in every order of address
       and data, read-only and unmapped addresses, CTRL.enable under
       traffic, and all 64 counters with known counts
   * - ``+test=core_reset``
     - core resets in mid-traffic with lanes offered from E_d on, register
       accesses and counter reads during and across the reset, and the
       settings and counters after it
   * - ``+test=axil_reset``
     - AXI resets of 16 edges in mid-traffic, each cutting a counter read or
       a write, and a read at once after the reset
   * - ``+test=both_reset``
     - both resets at their minimum lengths at power-up and after five
       rounds of random traffic, with random overlaps
   * - ``+test=reset_xfer``
     - a core reset and an AXI reset in every cycle of a counter read, and
       a core reset in every cycle of a BACKOFF and a CTRL write
   * - ``+test=random +seed=N``
     - random settings, NACK rates, readies, latencies, early credits, hot
       addresses, register accesses and resets

Every run checks that each accepted lane gets exactly one response, on its
port, with its tag and the old value that the bank returned for it, that
lanes of one address reach the bank in slice acceptance order, that no two
lanes of one address are at the bank at once, that no request goes out
without a credit, that no two requests in flight to one bank share an id,
that retries keep the timing of Function, Backoff and age, and that the
readies follow the reset rules.

At commit decfae0 all twelve runs pass, ``+test=random`` with seeds 1 to 5,
and the runs cover every line (607 of 607) and every branch (189 of 189)
of the RTL. At commit fec9d21 the twelve runs pass again with the same
coverage, in run 011. The port rotation of the slice's egress (Slice
units, Egress) shows at a port only while the port's five places at the
top are held, so it is checked with a stalled port (table below).

The top's sign-off configuration plants one fault of its own in a copy of
the RTL: the room count of the return queue as it stood before commit
fec9d21, which held three responses of a stalled port where Return path
states five. The testbench must fail on it, and ``+test=rsp_stall`` does.

Two mutants of the sign-off mutant run survive the testbench: each ties
the reset term of a clock-gate enable so that the gate never closes (the
state group of hot-table entry 3, and the control group of the slice
ingress). The testbench sees no clock activity at the ports, so each is
proved equivalent instead (``make proofs``). A proof top holds the unit
as written and the mutant copy side by side on the same inputs, and the
model checker proves that their outputs agree in every cycle, together
with an invariant that explains why:

- Hot table: every register of the two copies is equal, except the aged
  flags of entry 3. The head flag agrees while the entry is valid, and
  the successor flag while the successor is valid or being refilled. An
  allocation clears the one and a link or a refill writes the other
  before either is read. This holds from any start state common to both
  copies.
- Slice ingress: every register is equal, and while the queue is empty
  after a reset the readies are those of the index room, so that the
  always-clocked control group takes the values that it holds. This holds
  from a reset in the first cycle; from an arbitrary state the readies
  could disagree with the counts.

The proofs read each clock-gate cell as the enable that its latch passes
at the rising edge, which is exact where all registers take the rising
edge. The same flow must find a counterexample for a mutant of each unit
that does differ (the lane data gate of the table and the slot gates of
the ingress held open), and does. All four passed at commit 3e3cb27, on
the RTL of fec9d21.

A mutant that ties the lane terms of the hot table's busy term to 1 (top
mutant 107 of the draw with seed 3 before the table's mend, which the
draws of the mended RTL no longer hold) lets the busy-cycle counter of Age
and order run while the slice is empty. Every stamp is used relative to
the counter, the threshold or another stamp, and the two counters part
only in cycles without a valid entry or a lane. The invariant lets the
mutant's counter, its threshold and every live stamp run ahead by one
offset and keeps every other register equal. The counter leaves the table
in the link word, so this proof stops at the table's ports and rests on
two assumptions that it does not prove: a bank response names a valid
entry, and a refill reads the link word written in the same busy period (a
linked lane sits in a valid entry's chain, so the slice stays busy from
the link to the read). The mutant reads that word with the offset added to
its stamp. On the mended table the SMT induction proves it for a table of
two entries in 23 seconds, but gives no answer at three entries in 20
minutes or at four in 15, so the proof is open (``make proofs-open``). The
fault case ties the busy term to 0.

Slice mutants 100 and 90 of the draw with seed 3 widen the enable of the
hot table's group clock gate, which also feeds the group gates of the issue
arbiter and the retry queue: 100 ties it to 1, and 90 inverts its
successor term, so that it rises where no successor is valid and may fall
where one is. The table proofs compare every output but that enable, which
may only rise, and check that the table as written raises it with every
output that the arbiter and the queue read under their own gates; the
arbiter and queue proofs show that their gate held open changes nothing
for such inputs. Mutant 90 is a widening only where a valid successor
implies a valid entry, which holds in the states that a reset reaches with
the slice's ingress in front of the table (the hold above), and not with a
free lane input: at two entries the model checker finds a difference in
frame 6, when a lane arrives beside a waiting one and is linked to
an entry that is not valid. Its proof therefore starts from a reset, takes
the lane from the slice's ingress as written, and asserts three invariants
of the table as written that make the rest inductive: a valid successor or
a refill under way belongs to a valid entry, the spare entry is not valid,
and the entry that a lane finds through the same-address term is valid.
On the table as it stands neither engine decides it at the slice's 26
entries in 15 minutes, so this proof is open as well (``make
proofs-open``). Its fault case drops the valid-entry term of the enable.

Each fault that the protocol models caught is a directed case of a run.
The model cycles become offsets between one lane's table cycle and another
lane's bank response, which the run sweeps by a few cycles either side.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - a lane links behind a lone head in the cycle in which the head
       retires, and must become the head
     - ``+test=same_address``
   * - three lanes back to back, the third linking in the cycle in which the
       first retires, answered in the order of acceptance
     - ``+test=same_address``
   * - two lanes to an idle address back to back, and on ``req0_`` and
       ``req1_`` of one cycle, never at the bank together
     - ``+test=same_address``
   * - a lane whose table cycle follows the retirement of a lone head, which
       must allocate a new entry
     - ``+test=same_address``
   * - same-address pairs from different ports, each response on its own
       port
     - ``+test=same_address``
   * - the retry queue at 126 of 128 indexes with three lanes offered at
       full rate
     - ``+test=full``
   * - a NACKed head followed by a waiting lane, in acceptance order at the
       bank
     - ``+test=hot_nack``
   * - no credit before E_d+8, and 24 requests outstanding under load after
       a reset
     - ``+test=core_reset``, ``+test=both_reset``
   * - a request in the cycle before E_a and at E_a, with no request after
       the reset before the first credit
     - ``+test=core_reset``
   * - a bank model that drops every request from E_a and answers nothing
       during the reset
     - ``+test=core_reset``
   * - waiting heads whose ages are shuffled against their entries, some of
       them promoted successors, with the bank's credits handed back one at
       a time: each credit goes to the oldest waiting head
     - ``+test=no_credit``
   * - a promoted successor 250 and 580 busy cycles older than two heads
       in lower entries: the successor is picked
     - ``+test=no_credit``
   * - a successor promoted after 863 busy cycles beside 13 younger retry
       heads that are not aged, at AGE_LIMIT 100: the bank samples it at
       exactly R+6; a successor promoted after 791 busy cycles and a head
       of its stalled port 635 cycles younger: the successor reaches the
       bank first; a third lane read back from D after 862 and after 1,130
       busy cycles: it reaches the bank at exactly R+6, in every slice
     - ``+test=no_credit``
   * - a full table of two-lane chains whose successors are promoted from
       entry 0 up, and of three-lane chains whose third lanes are promoted
       from entry 25 down, each kind in 26 orders of age that make every
       ordered pair of entries adjacent in age once: with a credit for each
       waiting head, the heads reach the bank oldest first
     - ``+test=no_credit``
   * - a lane that waits for a credit: counter 5 adds exactly its fresh
       cycle and its cycles as a candidate
     - ``+test=no_credit``
   * - a table with a spare and one more free entry: the ports hand over
       22 lanes by edge 12 of a four-port burst, two new addresses reach
       the bank at t+6 and a third at R+6
     - ``+test=full``
   * - a retry queue full with nothing else in the slice: counter 7 adds
       one a cycle
     - ``+test=full``
   * - successors promoted before they are aged, at an AGE_LIMIT of 20,
       reach the bank at t+AGE_LIMIT+8
     - ``+test=hot_nack``
   * - a flood at an AGE_LIMIT of 19 in which aged heads take ten of every
       21 issue cycles, never two in a row, each reaching the bank at exactly
       t+AGE_LIMIT+8 after a fresh lane in the cycle before: in every slice,
       each of the 26 entries holds such heads with both values of every
       stamp bit
     - ``+test=hot_nack``
   * - a flood at an AGE_LIMIT of 0 and a bank latency of 19 in which a
       lane repeats the address of one accepted 22 cycles before it (24
       where that one loses its fresh cycle), so that the first is answered
       at the edge before the second is aged and the second is promoted in
       the cycle in which it ages: it must reach the bank at exactly R+6,
       ahead of the fresh lane accepted at R, and in every slice each of the
       26 entries must hold such successors with both values of every stamp
       bit (a flood of 4,800 cycles)
     - ``+test=hot_nack``
   * - in every entry, a lane linked behind a head that is NACKed once at an
       odd BACKOFF (41) and then retires
     - ``+test=same_address``
   * - each port stalled with its places at the top held, while four of its
       lanes retire into another slice: they return as a rotation of their
       slot order, for every port and slice
     - ``+test=rsp_stall``
   * - AGE_LIMIT written from 255 to 5 or 30, and returned to 64 by an AXI
       reset alone, while waiting heads are 65 to 90 cycles old under a
       fresh lane in every cycle: the heads reach the bank one a cycle from
       exactly w+8 (x+8), oldest first, in every slice
     - ``+test=rsp_stall``
   * - 30,000 cycles of traffic on every port with two hot addresses a
       slice, up to three NACKs a lane at BACKOFF up to 255, and one port
       at a time taking a response only every 2 to 6 cycles: every lane is
       answered within a bound derived from the run's settings (7,436
       cycles)
     - ``+test=rsp_stall``

The project's own scripts check what sign-off does not measure. A scan
shift simulation of the stitched netlist pushes 64 bits through every
chain, with each chain's parity taken from the netlist. A four-state
simulation of the RTL checks 113 control outputs at every edge after both
resets. Further scripts report the SLVT share, the slice's starting
utilization, the channel widths, the derates that the timer applies, and
idle against full-load power from the workload run's activity. The flat
timing across the hierarchy reads each level's netlist and parasitics at SS
and FF. A script reads the testbench and the reference model and fails on
the queue forms that Verilator 5.046, which builds the sign-off's bench,
gets wrong: a change in place of an element of an array of queues that is
selected by an index that is not a constant (a queue method that changes
the queue, a write to one of its elements, or a ``ref`` argument), which
reaches the wrong queues, and a queue slice that ends at ``$``, which
returns the last element where it should be empty. The bench changes such
an element only by assigning it whole. ``make signoff`` runs each of these
scripts once more on a deliberately bad input, and there each must fail:

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
   * - bench queues
     - the port scripts' push written as a queue method through the port
       index, a flood's push as a write to an element, and the model's take
       of a waiting lane as a slice
   * - scan chains and scan shift
     - a chain cut at one flop's scan input, and a flop whose scan enable is
       held low
   * - four-state reset
     - a register of the ingress left out of the reset
   * - SLVT share
     - the slice's netlist with every regular cell renamed to SLVT
   * - starting utilization
     - the synthesized cells counted twice
   * - channel widths
     - the easternmost slice moved 8 um further east
   * - derates
     - constraints that loosen the late cell derate to 1.05
   * - idle power
     - the full-load window given as the idle one
   * - clock layers
     - the M5 runs of one trunk net moved to M3
   * - flat timing
     - 60 ps of hold uncertainty at FF

Targets
-------

The result column gives the first layouts that met each target and names
the run; the figures of the latest release are in the README's Targets
table. Runs 007 (slice, commit badb63d) and 011
(top, commit fec9d21, on the slice of run 007) are recorded in ``runs/``,
"workload run" is the workload run of the testbench at commit fec9d21 with
seed 1, and "own checks" are the scripts of Verification on those routed
levels.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Result
   * - ``core_clk``
     - 800 MHz at SS, 0.63 V, 100 C with the derates above, and hold at SS
       and FF
     - slice sign-off (run 007): setup +10.9 ps at SS, hold +18.3 ps at SS
       and +6.7 ps at FF. Top (run 011): setup +23.6 ps at SS, hold +5.4 ps
       at FF. Flat timing on run 011: setup +22.4 ps at SS, hold +4.4 ps at
       FF.
   * - ``axil_clk``, ``scan_clk``
     - 400 MHz, 100 MHz
     - slice and top sign-off (runs 007, 011): no shift-mode miss
   * - SLVT share
     - at most 32% of cells
     - own checks on the routed slice of run 007: 5.8%, and on the whole
       block of run 011, the top and its eight slices: 8.3%. The top's own
       cells alone are 23.6% SLVT (12,703 of 53,828, counted in the
       top's routed netlist of run 011).
   * - maximum transition
     - 100 ps on data, 60 ps on clocks
     - slice and top sign-off (runs 007, 011): no violation
   * - clock trunks (nets above the leaf buffers)
     - M5 and M6 in the slices, M5 to M7 at the top
     - own checks on runs 007 and 011: no trunk net off its layers
   * - idle standard-cell power (clocks running, no CAS traffic)
     - at most 15% of full load
     - own checks on the routed slice of run 007 with the activity of run
       011: 12.2%, and on the top's own cells of run 011: 14.1%
   * - static IR drop
     - 2% a rail, 0.5% in the slice and 1.5% at the top
     - slice sign-off (run 007): 0.131%. Top (run 011): VDD 0.813%, VSS
       0.911%
   * - ``port_accept_pct``, lanes accepted per port per cycle while every
       port offers a lane every cycle to uniformly random banks with
       distinct addresses
     - at least 98%
     - workload run at commit c41f24a: 98.59% (98.11% to 98.59% over
       seeds 1 to 8), and 98.36% on the four-state simulator (run 021)
   * - ``slice_issue_pct``, CAS issued per cycle by one slice that all four
       ports load with distinct addresses at the longest bank round trip
     - at least 99%
     - workload run: 100.00%
   * - ``fresh_latency_cycles``, most cycles from acceptance at a port to
       the bank request for a lane to an idle address without contention
     - at most 8
     - workload run: 6
   * - starting utilization of a slice
     - 54%
     - own checks: 53.7%
   * - channels between slices
     - at most 12 um
     - own checks on the placed top: 6.048 um
   * - scan chain length
     - at most 700 flops
     - own checks on the slice: 639 and 640. The top's six chains hold
       563 flops each, and all 118 chains pass the scan shift simulation
       of run 011
