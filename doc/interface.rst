CAS sequencer interface
=======================

``cas_sequencer`` has four cluster ports on the north edge, eight bank
channels on the south edge, an AXI4-Lite register port on the west edge and
the clock, reset and scan inputs. All ports are synchronous to ``core_clk``
except the AXI4-Lite port, which is synchronous to ``axil_clk``. Every
signal is active high unless its name ends in ``_n``. The module has no
parameters.

Top ports
---------

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock, 800 MHz, and the scan shift clock at 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, synchronous to ``core_clk``, shared with the clusters and
       the banks
   * - ``axil_phase``
     - in
     - 1
     - divide phase of the AXI clock, sampled by ``core_clk``, 1 and 0 in
       alternate cycles
   * - ``axil_rst_n``
     - in
     - 1
     - AXI reset, sampled at AXI clock edges
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 118
     - chain inputs, chain c of slice s on bit s*14+c, the top's chains on
       bits 112 to 117
   * - ``scan_out``
     - out
     - 118
     - chain outputs, numbered as ``scan_in``

An AXI clock edge is the ``core_clk`` rising edge that follows an edge at
which ``axil_phase`` was sampled as 1. ``axil_clk`` runs whether or not
either reset is asserted.

Cluster ports
~~~~~~~~~~~~~

There are four cluster ports, N = 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clN_req_valid``
     - in
     - 1
     - a lane is offered
   * - ``clN_req_ready``
     - out
     - 1
     - the port accepts a lane, from a register
   * - ``clN_req_addr``
     - in
     - 40
     - byte address of the 64-bit word, owner bank in bits 8 to 6
   * - ``clN_req_compare``
     - in
     - 64
     - compare value
   * - ``clN_req_swap``
     - in
     - 64
     - swap value
   * - ``clN_req_tag``
     - in
     - 16
     - lane tag, returned with the response
   * - ``clN_rsp_valid``
     - out
     - 1
     - a response is offered, from a register
   * - ``clN_rsp_ready``
     - in
     - 1
     - the cluster takes the response
   * - ``clN_rsp_data``
     - out
     - 64
     - the old word that the bank returned, from a register
   * - ``clN_rsp_tag``
     - out
     - 16
     - the lane's tag, from a register

A lane is accepted at a ``core_clk`` edge at which ``clN_req_valid`` and
``clN_req_ready`` are both 1. ``clN_req_ready`` is a register and does not
depend on ``clN_req_valid`` in the same cycle, so the cluster may change or
withdraw a lane that has not been accepted. The port holds two lanes, and
``clN_req_ready`` is 0 when the second place will be full after the edge,
while CTRL.enable is 0, and while the core is in reset. A port accepts one
lane a cycle while its slices take its lanes.

A response is taken at an edge at which ``clN_rsp_valid`` and
``clN_rsp_ready`` are both 1. Once ``clN_rsp_valid`` is 1, it stays 1 with
the same data and tag until the response is taken or a core reset starts.
Every accepted lane gets exactly one response on the port that accepted it.
Its data is the old word that the bank returned for the lane's last attempt,
whether the compare matched or not, and its tag is the lane's tag. Responses
of one port can return in any order.

Bank channels
~~~~~~~~~~~~~

There are eight bank channels, N = 0 to 7. Bank N is the owner of the lanes
with ``addr[8:6]`` equal to N.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``bankN_req_valid``
     - out
     - 1
     - a CAS request, one cycle a request
   * - ``bankN_req_addr``
     - out
     - 40
     - address
   * - ``bankN_req_compare``
     - out
     - 64
     - compare value
   * - ``bankN_req_swap``
     - out
     - 64
     - swap value
   * - ``bankN_req_id``
     - out
     - 7
     - request id, 0 to 25, returned with the response
   * - ``bankN_credit``
     - in
     - 1
     - one credit returned in this cycle
   * - ``bankN_rsp_valid``
     - in
     - 1
     - a response, one cycle a response
   * - ``bankN_rsp_id``
     - in
     - 7
     - id of the request
   * - ``bankN_rsp_data``
     - in
     - 64
     - old word at the address, when ``bankN_rsp_nack`` is 0
   * - ``bankN_rsp_nack``
     - in
     - 1
     - the line was busy and the CAS was not executed

The bank channel is credit based and has no ready. The sequencer sends a
request only while it holds a credit, and each request spends one. The bank
returns one credit for each request that it consumed, for a NACK as for a
success, by a one-cycle pulse on ``bankN_credit``, at most one a cycle. The
bank grants 24 credits in all, and returns them after every core reset as
given in Resets below.

For every request the bank returns exactly one response, at most 20 cycles
after the edge at which it sampled the request. A response with
``bankN_rsp_nack`` at 0 reports a CAS that was executed. The bank wrote the
swap value if the old word equalled the compare value, and
``bankN_rsp_data`` holds the old word. A response with ``bankN_rsp_nack``
at 1 reports a CAS that was not executed, and its data is ignored. The
sequencer never refuses a response, and a response and a credit may arrive
in the same cycle.

The ids of the requests outstanding at one bank are distinct, and at most
one lane of an address is at the bank at a time. Responses to different ids
may return in any order. Lanes of one address reach the bank in the order
in which their slice accepted them, one per round trip.

AXI4-Lite port
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``axil_awaddr``
     - in
     - 12
     - write byte address
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``axil_wdata``
     - in
     - 32
     - write data
   * - ``axil_wstrb``
     - in
     - 4
     - byte strobes
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``axil_bresp``
     - out
     - 2
     - write response, OKAY (``2'b00``) or SLVERR (``2'b10``), so bit 0 is always 0
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``axil_araddr``
     - in
     - 12
     - read byte address
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``axil_rdata``
     - out
     - 32
     - read data
   * - ``axil_rresp``
     - out
     - 2
     - read response, OKAY or SLVERR

The port follows AXI4-Lite, with transfers at AXI clock edges. It serves
one write and one read at a time.

The write address and the write data are captured in registers of their own
and may arrive in either order or together. ``axil_awready`` is 1 while no
write address is held, and ``axil_wready`` while no write data is held. The
write is performed at the first AXI clock edge at which both are held and no
write response waits, and ``axil_bvalid`` rises at that edge. A response
taken at edge m still waits at m, so the next write is performed at m+1 at
the earliest. With address and data accepted together at edge n, the
register is written and ``axil_bvalid`` rises at n+1, and both readies are 1
again from n+2.

``axil_arready`` is 1 while no read response waits and no counter read is in
progress, and 0 otherwise. ``axil_rvalid`` rises at the accepting edge n for
a register read, and at n+6 for a counter read (the chain's round trip),
unless the counter read ends with SLVERR as given in Responses below. A
response can be taken from the edge after it rises, and it holds until it is
taken.

Registers
---------

The registers are 32 bits wide at byte addresses, in the ``axil_clk``
domain, and are reset by ``axil_rst_n`` only. Addresses are decoded on all
12 bits, so an address whose bits 1 to 0 are not 0 is not in the map.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x000``
     - CTRL
     - RW
     - ``0x00000001``
     - bit 0, enable
   * - ``0x004``
     - BACKOFF
     - RW
     - ``0x00000008``
     - bits 7 to 0, backoff base in ``core_clk`` cycles
   * - ``0x008``
     - AGE_LIMIT
     - RW
     - ``0x00000040``
     - bits 7 to 0, age threshold in ``core_clk`` cycles
   * - ``0x00C``
     - STATUS
     - RO
     -
     - bit 0, the core logic is in reset
   * - ``0x100`` to ``0x1FC``
     - COUNTER
     - RO
     - 0 after a core reset
     - event counter, slice in address bits 7 to 5, counter in bits 4 to 2

Bits that the table does not name read as 0, and writes to them are
ignored. All writable fields are in byte 0, so only ``axil_wstrb[0]`` has an
effect. A write to CTRL, BACKOFF or AGE_LIMIT with ``axil_wstrb[0]`` at 0 gets
OKAY and changes nothing.

CTRL.enable at 0 holds every ``clN_req_ready`` low, and lanes already
accepted complete and return their responses. Let w be the AXI clock edge,
which is also a ``core_clk`` edge, at which a write is performed and
``axil_bvalid`` rises. The write reaches the core's copy at w+1 and the
slices' copies at w+2. A write of 0 to CTRL.enable makes every
``clN_req_ready`` 0 from edge w+3, so a lane can still be accepted at w+2,
and a write of 1 lets the readies rise at w+3. BACKOFF and AGE_LIMIT are
used as given in the Specification, Function, Backoff and age.

STATUS bit 0 is 1 from the edge after E_a to the edge E_d+4, while the
top's or the slices' logic may still be in reset (see Resets).

Counters
~~~~~~~~

Each slice has eight 32-bit counters that wrap and are cleared by a core
reset. Counter k of slice s is at address ``0x100 + 0x20*s + 4*k``. The
last column gives the edge from which the counter includes an event.

.. list-table::
   :header-rows: 1

   * - Counter
     - Adds 1 for each
     - Included from edge
   * - 0
     - lane accepted by the slice on ``req0_`` or ``req1_`` at edge h (up
       to 2 a cycle)
     - h+1
   * - 1
     - CAS that the bank samples at edge S
     - S-1
   * - 2
     - NACK that the slice samples at edge R
     - R+2
   * - 3
     - response taken by the return crossbar at edge h
     - h+2
   * - 4
     - CAS counted by counter 1 that retries a head which has received a
       NACK
     - S-1
   * - 5
     - cycle ending at edge e in which the fresh register or the retry
       candidate holds a lane, the credit count is 0 and no credit pulse was
       sampled at the edge that starts the cycle
     - e+1
   * - 6
     - cycle ending at edge e in which every table entry is in use
     - e+1
   * - 7
     - cycle ending at edge e in which every retry-queue index is held by a
       lane past its table cycle (an index reserved by a lane in the
       ingress queue counts as free)
     - e+1

A counter read accepted at AXI clock edge c (a ``core_clk`` edge) takes the
value of slice s at edge c+2+s, so it includes the events included by edge
c+1+s. A lane accepted by a cluster port at edge t is accepted by its slice
at t+1 at the earliest.

Responses
~~~~~~~~~

A transfer gets OKAY unless one of these cases applies.

.. list-table::
   :header-rows: 1

   * - Case
     - Response
     - Effect
   * - read of an address that is not in the map
     - SLVERR
     - data 0
   * - write to an address that is not in the map, to STATUS or to a
       counter
     - SLVERR
     - no register changes
   * - counter read accepted at ``core_clk`` edge c, with c + 10 <= E_a
     - OKAY
     - the counter's value before the reset
   * - counter read accepted at edge c, with c <= E_a < c + 10
     - SLVERR
     - data 0, answered at the first AXI clock edge from E_a+1 on
   * - counter read accepted from E_a+1 to E_d+4, while STATUS bit 0 is 1
     - SLVERR
     - data 0, answered at once

A counter read takes its reply from the chain at ``core_clk`` edge c+10,
and a read accepted from E_d+5 on is answered normally.

Resets
------

A signal is said to be 0 at an edge when a register clocked at that edge
samples it as 0.

Core reset
~~~~~~~~~~

Let E_a be the first ``core_clk`` edge that samples ``core_rst_n`` low and
E_d the first that samples it high again. ``core_rst_n`` must be low for at
least eight edges (E_d - E_a >= 8).

.. list-table::
   :header-rows: 1

   * - Signal or event
     - Behaviour
   * - handshakes at E_a
     - A lane offered at E_a is not accepted, and a response shown at E_a
       is lost. The clusters share ``core_rst_n`` and drop both too.
   * - ``clN_req_ready``
     - 0 at every edge from E_a+1 to E_d+5, and 1 again at E_d+6 when
       CTRL.enable is 1.
   * - ``clN_rsp_valid``
     - 0 from E_a+1. It rises again only for a lane accepted after the
       reset.
   * - ``bankN_req_valid``
     - 0 from E_a+1. It rises again only after the slice has received a
       credit.
   * - ``bankN_credit``
     - The sequencer's credit counts are 0 after the reset. Each bank must
       return its 24 credits one a cycle, at edges E_d+8 to E_d+31, and
       never before E_d+5.
   * - bank responses and credits from E_a+1 to E_d+4
     - no lasting effect, since the slices are reset
   * - counters
     - 0
   * - STATUS bit 0
     - 1 from E_a+1 to E_d+4
   * - AXI registers, ``axil_clk`` and AXI transfers
     - unchanged, and an AXI write during the reset completes with OKAY
   * - memory
     - may show the effect of a lane that the bank consumed before E_a,
       which gets no response

AXI reset
~~~~~~~~~

Let A_a be the first AXI clock edge that samples ``axil_rst_n`` low and A_d
the first that samples it high again. ``axil_rst_n`` must be low for at
least 16 AXI clock edges (A_d - A_a >= 16).

.. list-table::
   :header-rows: 1

   * - Signal or event
     - Behaviour
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``
     - 0 at every AXI clock edge from A_a+1 to A_d+2, and 1 again at A_d+3
   * - ``axil_bvalid``, ``axil_rvalid``
     - 0 from A_a+1, and every transfer in progress is dropped
   * - registers
     - reset values, which the core's copies take one ``core_clk`` cycle
       later. A write performed at A_a or A_a+1 gets no response, and its
       value holds until A_a+2, in the core's copies until one ``core_clk``
       cycle later.
   * - counter read in the chain
     - its reply is dropped
   * - cluster and bank ports
     - unaffected, and traffic continues with the reset settings

Slice ports
-----------

``cas_slice`` is the hardened slice. Its ports are listed for the
integration of the partition and for its own timing budgets.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - pipelined core reset from the band
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 14, 14
     - scan
   * - ``req0_valid``, ``req0_ready``
     - in, out
     - 1, 1
     - older lane of the cycle, ready from a register
   * - ``req0_addr``, ``req0_compare``, ``req0_swap``, ``req0_tag``,
       ``req0_port``
     - in
     - 40, 64, 64, 16, 2
     - lane fields and its cluster port
   * - ``req1_*``
     - as ``req0_*``
     -
     - younger lane of the cycle
   * - ``rsp_valid``, ``rsp_data``, ``rsp_tag``, ``rsp_port``
     - out
     - 1, 64, 16, 2
     - response offered to the return crossbar, from registers
   * - ``rsp_ready``
     - in
     - 4
     - grant of each port's return arbiter
   * - ``cfg_backoff``, ``cfg_age_limit``
     - in
     - 8, 8
     - settings, registered inside the slice
   * - ``stat_in_valid``, ``stat_in_done``, ``stat_in_hops``,
       ``stat_in_counter``, ``stat_in_data``
     - in
     - 1, 1, 3, 3, 32
     - counter chain from the previous slice or the top
   * - ``stat_out_valid``, ``stat_out_done``, ``stat_out_hops``,
       ``stat_out_counter``, ``stat_out_data``
     - out
     - 1, 1, 3, 3, 32
     - counter chain to the next slice or the top, from registers
   * - ``bank_req_valid``, ``bank_req_addr``, ``bank_req_compare``,
       ``bank_req_swap``, ``bank_req_id``
     - out
     - 1, 40, 64, 64, 7
     - bank request, from registers
   * - ``bank_credit``, ``bank_rsp_valid``, ``bank_rsp_id``,
       ``bank_rsp_data``, ``bank_rsp_nack``
     - in
     - 1, 1, 7, 64, 1
     - credit and response from the bank

A lane is taken on ``req0_`` when ``req0_valid`` and ``req0_ready`` are 1,
and on ``req1_`` when ``req1_valid`` and ``req1_ready`` are 1. ``req1_ready``
implies ``req0_ready``, and the crossbar uses ``req1_`` only together with
``req0_``. Both readies are 0 at every edge up to E_d+5 after a core reset,
and can be 1 from E_d+6.

A response leaves at an edge with ``rsp_valid`` and ``rsp_ready[rsp_port]``
at 1. ``rsp_ready[p]`` may depend combinationally on ``rsp_valid`` and
``rsp_port``, and inside the slice it only sets a register. The slice
reloads its offer in every cycle and never offers one response in two
consecutive cycles, so ``rsp_valid`` and its fields are not held. An offer
that is not taken is made again later. ``bank_req_id`` is the number of the
lane's table entry, zero-extended, and ``bank_rsp_id`` returns it.

Where requests meet
-------------------

These cases bring two requests to one address or one resource. The outcome
column states what the ports show, or that the order is free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two ports offer lanes to the same address in one cycle, and both are
       granted to the slice.
     - The order is free. The lane granted on ``req0_`` is the older, and
       both reach the bank in that order, one round trip apart.
   * - Two ports offer lanes to the same address in one cycle, and only one
       is granted.
     - The granted lane is the older. The other waits at its port and is
       accepted later.
   * - One port offers lanes to the same address in successive cycles.
     - They reach the bank in the port's order.
   * - Lanes to the same address arrive at a slice from one or two ports in
       different cycles.
     - They reach the bank in the order of acceptance at the slice, one per
       bank round trip, and never two at once.
   * - A lane links in the cycle in which its address's lone head retires.
     - The new lane becomes the head and is issued in the next cycle as a
       fresh lane, after the retired head's response.
   * - A lane links in the cycle in which its address's head retires and
       other lanes wait.
     - The oldest waiting lane becomes the head, and the new lane links
       behind the tail. Order is kept.
   * - A lane links in the cycle in which its address's head is NACKed.
     - Both apply. The head stays the head and retries after its backoff,
       and the new lane links behind the tail.
   * - A head is NACKed while other lanes of its address wait.
     - The head keeps its place, and no waiting lane passes it.
   * - Every table entry is in use (full table).
     - A lane that hits an entry still links. The first lane to a new
       address waits in the slice until an entry is freed, and the lanes
       behind it in the slice wait with it. The slice's readies fall when
       its ingress queue fills, then the ports' readies when their queues
       fill. Counter 6 counts the cycles.
   * - Every retry-queue index is in use (full queue).
     - The slice stops accepting lanes until an index is freed, so no live
       lane is overwritten. Lanes wait at the ports, whose readies fall
       when their queues fill, and counter 7 counts the cycles.
   * - The slice holds no bank credit.
     - No request is sent. Lanes wait in the slice and then at the ports,
       and counter 5 counts the cycles. A credit that the slice samples at
       edge C can bring a request that the bank samples at C+3.
   * - One cluster holds ``clN_rsp_ready`` low.
     - The port's five places at the top fill, and its responses then wait
       in the slices. Each slice stops issuing that port's lanes when the
       port holds 16 of its 32 egress slots, and keeps issuing the other
       ports' lanes. The held port's new lanes still take table entries and
       retry-queue indexes, and once they fill a slice's table or queue,
       that slice stops taking lanes from every port until the responses
       are taken.
   * - Responses for several ports are ready in one slice in one cycle.
     - One is offered a cycle. The ports take turns from the one after the
       port of the last offer, and a port whose ready is low never blocks
       another.
   * - Responses for one port are ready in several slices in one cycle.
     - The port's return arbiter takes up to two a cycle, round-robin over
       the slices, and the port returns one a cycle. The order between
       slices is free.
   * - A bank response and a credit arrive in the same cycle.
     - Both are taken.
   * - An AXI write arrives during a core reset.
     - It completes with OKAY and the register is written. The slices use
       the new value when they leave reset.
   * - A counter read is in progress when a core reset starts.
     - OKAY with the value if the reply reached the top at or before E_a,
       otherwise SLVERR with data 0.
   * - A counter read is in progress when an AXI reset starts.
     - No response is given, and the reply is dropped.
   * - An AXI write and a read of the same register meet.
     - The port serves one write and one read at a time, and a read accepted
       at the edge that performs the write returns the old value.
   * - CTRL.enable is written 0 while lanes are in flight.
     - The readies fall three ``core_clk`` edges after the write, and lanes
       already accepted complete.
   * - BACKOFF or AGE_LIMIT is written while heads wait.
     - A backoff already counting keeps its count. The new values apply to
       NACKs and age checks after the slices' copies reload.
