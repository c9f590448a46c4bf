Multicast group table: interface
================================

The table holds 4,096 multicast groups, each a bitmap of 128 egress ports
(eight egress pipes of 16 ports). Eight ingress pipes look groups up at up to
one lookup per pipe per cycle, and every result leaves as eight 16-bit slices,
one at each egress pipe's place on the south edge. Software changes the table
through configuration packets on a 64-bit stream on the west edge.

Everything below is stated in cycles of ``clk``. "Cycle t" is the clock period
that ends with the rising edge at which a registered input samples the value
presented in it. An output "in cycle t" is stable through that period. This
text is what the testbench and the reference model implement; where it gives a
cycle number, the design must meet it exactly.

Ports
-----

Bit k of a per-pipe bus belongs to pipe k, and pipe 0 is at the west end.
For the egress buses, index ``i = 8*e + p`` is the slice of egress pipe ``e``
for the lookup of ingress lane ``p``. ``egress_tag[8*i +: 8]`` and
``egress_ports[16*i +: 16]`` go with ``egress_valid[i]``.

================== === ===== ====== ===================================================
Port               Dir Width Edge   Use
================== === ===== ====== ===================================================
clk                in  1     north  the only clock
rst_n              in  1     west   synchronous reset, active low
lookup_valid       in  8     north  one lookup per pipe
lookup_group       in  96    north  group ID, ``lookup_group[12*p +: 12]``
lookup_tag         in  64    north  packet tag, ``lookup_tag[8*p +: 8]``
lookup_credit      out 8     north  one pulse per freed lane entry
egress_valid       out 64    south  result present
egress_tag         out 512   south  tag of that result
egress_ports       out 1024  south  ports ``16*e`` to ``16*e+15`` of the group
config_in_valid    in  1     west   beat offered
config_in_start    in  1     west   first beat of a packet
config_in_last     in  1     west   last beat of a packet
config_in_data     in  64    west   beat
config_in_ready    out 1     west   beat taken when valid and ready are both high
config_out_valid   out 1     west   response beat offered
config_out_start   out 1     west   first beat of a response
config_out_last    out 1     west   last beat of a response
config_out_data    out 64    west   response beat
config_out_ready   in  1     west   response beat taken when valid and ready are high
scan_en            in  1     west   shift enable, low in functional mode
scan_in            in  16    west   chain inputs
scan_out           out 16    west   chain outputs
================== === ===== ====== ===================================================

That is 177 pins on the north edge, 1,600 on the south edge, 170 on the west
edge and none on the east edge. Every input except ``config_out_ready`` is
registered at its pin, and every output comes straight from a register at its
pin.

=========================== ============= ======================================
Ports                       Budget        Counted from
=========================== ============= ======================================
``lookup_*``                450 ps        mean clock arrival at the registers
``egress_*``                500 ps        mean clock arrival at the registers
``config_*``, ``rst_n``     600 ps        mean clock arrival at the registers
``scan_*`` in mode shift    5 ns (50%)    mean clock arrival at the registers
=========================== ============= ======================================

The budget is the external delay of the path outside the table. Every port has
a minimum external delay of 0. ``config_out_ready`` drives the load enable of
the ``config_out`` output register directly, because that register must know in
the same cycle whether its beat was taken.

Lookups
-------

A lookup is presented in cycle t with ``lookup_valid[p]`` high, the 12-bit
group and the 8-bit tag. The group's low four bits select the bank and its
upper eight bits select the row (``bank = group[3:0]``, ``row = group[11:4]``).
With ``BANKS`` below 16, a group whose bank number is ``BANKS`` or more is
invalid. The delivered design has ``BANKS = 16``, so every group is valid.

Lane timing
~~~~~~~~~~~

Each ingress pipe has a lane, which holds its lookups in arrival order. A
lookup presented in cycle t is *eligible* from cycle t+2. In every cycle c the
*head* of a lane is its oldest lookup that is eligible in c and not yet granted.
The head asks the bank of its group. A head with an invalid group asks no bank
and is retired in the cycle in which it becomes head, which counts as its grant.

A lookup granted in cycle g leaves in cycle g+4: ``egress_valid[8*e + p]`` is
high for every egress pipe e, ``egress_tag`` carries its tag and
``egress_ports[16*(8*e+p) +: 16]`` carries ports ``16*e`` to ``16*e+15`` of the
group's bitmap (all zero for an invalid group). So a lookup without a conflict
leaves exactly six cycles after it was presented, and lane p's results leave in
the order in which its lookups arrived.

When ``egress_valid[i]`` is low, ``egress_tag`` and ``egress_ports`` of slice i
hold the last result of that slice. They are undefined until the first result
after power-up.

Bank arbitration
~~~~~~~~~~~~~~~~

Every bank has a round-robin pointer ``ptr`` (0 to 7, 0 after reset). In each
cycle, among the lanes whose head asks the bank, the bank grants the first in
the order ``ptr``, ``ptr+1``, ..., ``ptr+7`` (modulo 8), and ``ptr`` becomes
the granted lane plus one (modulo 8). When no lane asks, the bank grants the
update engine's access if one is eligible (see Commands below), and ``ptr``
holds. Every bank grants at most one requester per cycle. Lanes that asked and
were not granted ask again in the next cycle.

Stepping B0 adds one rule: an update access that has waited 4 cycles is
granted ahead of any lane, and ``ptr`` holds. Stepping A0 has no such rule.
Stepping C0 keeps B0's rule with a threshold of 1 to 7 cycles in place of the
fixed 4, set by the AGE command (see Update age threshold). In functional
mode (``scan_en`` low) C0 after reset behaves as B0 in every cycle until an
AGE command is sent. Its scan chains are not B0's (see Scan).

Credits
~~~~~~~

Each lane holds at most 8 lookups, counted from the cycle in which they are
presented until their grant. ``lookup_credit[p]`` is high for one cycle, in
cycle g+1, for each lookup of lane p granted in cycle g. The ingress pipe keeps
a credit counter per lane, which is 8 after reset, falls by one for each lookup
sent and rises by one for each cycle with ``lookup_credit[p]`` high. It sends
only with a credit in hand. The counters must be reset by the same ``rst_n`` as
the table, registered once as the table registers it, so that every counter is
set to 8 at the end of each cycle from t+1 to u (see Reset). This is an
integration rule. A counter that takes ``rst_n`` without the register loses the
credit of a lookup sent in cycle u.

Lookup latency
~~~~~~~~~~~~~~

A lookup presented in cycle t without a conflict is granted in t+2 and leaves
in t+6. Each cycle that it waits as head, or behind an older lookup, adds one
cycle. The requirement is 7 cycles or fewer without a bank conflict, so the
table has one cycle in hand.

Configuration packets
---------------------

Software sends commands as packets on ``config_in`` and receives one response
packet per command on ``config_out``. Both streams use valid and ready, and a
beat is transferred in a cycle in which both are high. The source may change
or withdraw a beat that has not been taken. ``_start`` marks a packet's first
beat and ``_last`` its last. A one-beat packet has both.

Command header (first beat)

========== ======= =========================================================
Bits       Field   Meaning
========== ======= =========================================================
7:0        seq     sequence number, returned in the response
11:8       opcode  1 JOIN, 2 LEAVE, 3 WRITE, 4 READ, 5 AGE (C0 only)
27:16      group   group ID; for AGE, bits 19:16 carry the threshold
38:32      port    port number for JOIN and LEAVE
others             ignored
========== ======= =========================================================

======== ======= ============================================================
Opcode   Beats   Effect
======== ======= ============================================================
JOIN     1       set bit ``port`` of the group's bitmap
LEAVE    1       clear bit ``port`` of the group's bitmap
WRITE    3       replace the bitmap with beat 2 (ports 63:0) and beat 3 (ports 127:64)
READ     1       return the bitmap
AGE      1       set the update age threshold (C0 only)
======== ======= ============================================================

Response header (first beat)

========== ======= =========================================================
Bits       Field   Meaning
========== ======= =========================================================
7:0        seq     the command's sequence number
11:8       opcode  the command's opcode field, as received
15:12      status  0 OK, 1 unknown opcode, 2 wrong length, 3 invalid group,
                   4 invalid threshold (C0 only)
27:16      group   the command's group field; for AGE, bits 19:16 return the
                   threshold in effect
38:32      port    the command's port field
others             zero
========== ======= =========================================================

Every response is the header alone, except a READ with status OK, which has
three beats: the header, then ports 63:0, then ports 127:64. The status is
chosen in this order: unknown opcode, wrong length, invalid threshold, invalid
group. A command with a non-zero status changes nothing. A0 and B0 answer
opcode 5 as unknown (status 1).

While ``config_out_valid`` is low, ``config_out_start``, ``config_out_last``
and ``config_out_data`` hold their last values. ``config_out_start`` and
``config_out_last`` are low after reset. The data is undefined until the
first beat after power-up, and a reset keeps it.

Framing
~~~~~~~

The parser is either *hunting* or *collecting*. It hunts after reset and after
every packet. Beats are processed one cycle after they are taken: a beat taken
in cycle a is processed in cycle a+1.

* Hunting, a beat without start is discarded, with no response.
* Hunting, a beat with start begins a packet, and its fields are kept as the
  header. If it also has last, the packet ends in this cycle.
* Collecting, a beat without start is counted, and if it has last, the packet
  ends in this cycle. WRITE's second and third beats are its data.
* Collecting, a beat with start ends the packet being collected, which is
  answered with an error. Its status follows the usual order, so it is 1 for an
  unknown opcode and 2 (wrong length) otherwise. The start beat is held, and
  processed as a hunting beat in the cycle after that response has been taken.

A packet that ends in cycle p is checked in p. If its status is not OK, its
one-beat response is presented from cycle p+1. Otherwise it starts as a
command in cycle p (see below).

Ready
~~~~~

The table takes at most one beat in two cycles, and takes no beat while a
command is in progress. The engine is *busy* from the cycle in which a packet
ends until the cycle in which the last beat of its response is taken, both
included, and, after a start beat ended a packet, until the held beat has been
processed, that cycle included. ``config_in_ready`` is high in cycle c+1 exactly when it is low in
cycle c, the engine is not busy in cycle c, ``rst_n`` is high in cycle c, and
the table is not in reset in cycle c. The ready register is the one place where
``rst_n`` is used ahead of its pin register, so that no beat is taken in the
first cycle of reset.

So during a multi-beat packet ready is high every other cycle, and after a
command's last beat it stays low until the cycle after its response has been
taken (an acknowledge taken in cycle k allows the next beat in cycle k+2).

Response timing
~~~~~~~~~~~~~~~

The ``config_out`` register presents a beat until it is taken. After a beat is
taken in cycle k, ``config_out_valid`` is low in k+1, and the next beat of the
same packet is presented from k+2. Only one response is ever outstanding.

Commands
--------

The engine runs one command at a time. Its accesses go through the bank
arbitration above, with lower priority than any lookup in A0. A command whose
packet ends in cycle p uses these cycles.

JOIN and LEAVE
  The row read asks the bank from cycle p+1. If it is granted in cycle r, the
  write-back asks from cycle r+1 and may be granted from cycle r+2. If it is
  granted in cycle w, the row is written at the end of cycle w+1 and the
  acknowledge is presented from cycle w+3.

WRITE
  The new row is held in the bank from the end of cycle p+1. The write-back
  asks from cycle p+2 and may be granted from then. Granted in w, the row is
  written at the end of w+1 and the acknowledge is presented from w+3.

READ
  The row read asks from cycle p+1. Granted in r, the response header is
  presented from cycle r+3, and each data beat from the second cycle after the
  previous beat was taken.

An update access *waits* in every cycle from the one in which it asks until it
is granted. The write-back of a JOIN or LEAVE waits in cycle r+1 too, although
it can't be granted there. In B0 an access that has waited 4 cycles (so with a
read asking in p+1, in cycle p+5) is granted in that cycle whatever the lanes
ask.

Lookups against commands
~~~~~~~~~~~~~~~~~~~~~~~~

A command's new row is seen by every lookup of the same group whose grant comes
at or after the command's point of change, and by none granted before it.

========== ======================================= ===========================
Command    Point of change                         Earlier lookups see
========== ======================================= ===========================
JOIN       cycle r+1 (the read's grant is r)       the old row
LEAVE      cycle r+1                               the old row
WRITE      cycle p                                 the old row
READ       no change                               
AGE        no change to any row                    
========== ======================================= ===========================

Between the read and the write-back the SRAM still holds the old row, so the
bank keeps the new row in its pending row and forwards it to lookups of that row
whose SRAM read falls in the window. Lookups of other rows of the bank are not
affected. Lookups granted in r-1 and r+1 are the two sides of the window's
opening edge, and lookups granted in w-1 and w+1 are the two sides of its
closing edge. A lookup can't be granted in r or w, because the bank has given
that slot to the update.

Other meetings
~~~~~~~~~~~~~~

* Several lanes asking one bank in one cycle are served by the round robin,
  one per cycle. Lanes asking the same group each get their own result.
* A lookup and an update access asking one bank in one cycle: the lookup wins in
  A0. In B0 the update wins once it has waited 4 cycles.
* Commands back to back can't overlap, because ready stays low while a command
  is in progress. Their order is the order of their packets.
* A READ changes nothing, so lookups during it see the row as it is.
* In C0 the update wins once it has waited the threshold, and an AGE command
  meets no lookup, because it uses no bank.

Update latency
~~~~~~~~~~~~~~

Update latency counts from the cycle in which a command's start beat is taken
to the cycle in which its response is first presented. For a one-beat JOIN taken
in cycle 0 (p = 1) with no lookups at its bank, the read is granted in 2, the
write-back in 4, and the acknowledge is presented in 7: 7 cycles.

With lookups asking the bank in every cycle, A0 grants the update no slot, and
the command waits until the bank has a free cycle. ``config_in`` is
back-pressured meanwhile. B0 bounds it: the read asks in 2 and waits to 5, is
granted in 6, the write-back asks in 7 and waits to 10, is granted in 11, the
row is written in 12 and the acknowledge is presented in 14. The B0 bound is 16
cycles. A READ under the same load is answered from cycle 9.

In C0, with lookups asking the bank in every cycle and a threshold of T, the
read of a JOIN or LEAVE is granted in 2+T and its write-back in 3+2T, so the
acknowledge comes in 6+2T. A WRITE whose beats are taken in 0, 2 and 4 has its
write-back granted in 7+T and is acknowledged in 10+T, and a READ is answered
from 5+T. The worst latency is the larger of the first two, and at 4 it is
B0's 14. Like B0's 14, these figures hold for packets whose beats come at the
fastest rate. A WRITE whose source slows its beats down is later by the
delay. A command whose start beat cut a packet short starts after that
packet's error response has been taken, two cycles later than these figures
(three for a WRITE) when the response is taken at once, and is outside the
bound.

========= ===== ===== ===== ===== ===== ===== =====
Threshold 1     2     3     4     5     6     7
========= ===== ===== ===== ===== ===== ===== =====
JOIN      8     10    12    14    16    18    20
WRITE     11    12    13    14    15    16    17
READ      6     7     8     9     10    11    12
Bound     11    12    13    14    16    18    20
========= ===== ===== ===== ===== ===== ===== =====

The last row is C0's worst latency. Thresholds 1 to 5 meet the 16-cycle
limit, 5 exactly. Thresholds 6 and 7 do not: they give 18 and 20 cycles, and
software that sets them trades the limit for more of the bank's slots left to
lookups. A JOIN or LEAVE takes two lookup slots at any threshold, and a WRITE
or READ one.

An update access also delays lookups at its bank, and B0's rule already lets
a lookup that meets no other lookup leave one cycle late. A lane alone at a
bank that presents lookups in cycles 0, 1 and 2, with a JOIN to that bank
taken in 0, sees them granted in 2, 4 and 6 at threshold 1 (the read takes 3
and the write-back 5), so the third leaves 8 cycles after it was presented.
At threshold 4 a lane streaming one lookup per cycle first sees this with its
ninth lookup, and at 7 with its fifteenth. The requirement's lookup latency
of 7 cycles holds without a bank conflict, and this specification counts an
update access at the lookup's bank as a conflict. The requirements do not say
whether it is one, so this reading stays an open point.

Update age threshold
--------------------

Stepping C0 holds the aging threshold of every bank in one 3-bit register,
``threshold``, which reset sets to 4. An update access is granted ahead of the
lanes once it has waited ``threshold`` cycles. The AGE command sets it.

======= ===== ======================================== ==========================
Opcode  Beats Command fields                           Response
======= ===== ======================================== ==========================
AGE (5) 1     seq, opcode, threshold in bits 19:16;    one beat: seq, opcode,
              bits 27:20 and 38:32 are echoed, the     status, the threshold in
              rest ignored                             effect in bits 19:16
======= ===== ======================================== ==========================

=================================== ======= ==============================================
Case                                Status  Effect
=================================== ======= ==============================================
threshold 1 to 7 in one beat        0       the register takes it, the response returns it
threshold 0 or 8 to 15 in one beat  4       none, the response returns the old threshold
more than one beat, or cut short    2       none, the response returns the old threshold
by a start beat
=================================== ======= ==============================================

An AGE whose packet ends in cycle p is checked in p, and the register holds
the new value from cycle p+1, which is also the first cycle of its response.
An access that waits in p+1 or later is compared with the new value. AGE
uses no bank, so it meets no lookup and changes no row.

=================================== ============================= ===============================
Event                               Threshold register            Update accesses
=================================== ============================= ===============================
good AGE, packet ends in p          new value from p+1            none waits in p; the next
                                                                  command ages against it
AGE sent while a command is in      unchanged until the AGE is    the waiting access keeps the
progress                            taken after that command's    old value to its end
                                    last response beat
reset, ``rst_n`` low from t to u-1  4 at the end of every cycle   dropped with the command in
                                    from t+1 to u                 progress; the first access
                                                                  after reset ages against 4
AGE whose packet would end in t+1   4 (the reset wins), no        none
                                    response
=================================== ============================= ===============================

No update access can be waiting when an AGE is checked, because the engine
runs one command at a time and takes no beat while a command is in progress.
An AGE sent while a JOIN waits at a saturated bank is held at ``config_in``
until the JOIN's acknowledge has been taken, and the JOIN keeps the threshold
that was in effect when it started.

A reset sets the register to 4 at the end of each cycle from t+1 to u,
whatever AGE came before it, and the reset has priority over an AGE checked
in t+1. Software therefore sends AGE again after every reset.
An AGE whose packet would end in t+1 is dropped with no response, like any
command in progress. One that ended in t or earlier may still have its
response taken in t+1 (see Reset), and its value is lost all the same. The
first access after reset ages against 4.

Reset
-----

``rst_n`` is registered at the west edge and reaches every register within the
next cycle. Let t be the first cycle in which ``rst_n`` is low and u the first
cycle after it in which ``rst_n`` is high.

* Every control register takes its reset value at the end of each cycle from
  t+1 to u. The outputs show reset values from cycle t+2 to cycle u+1, and
  ``config_in_ready`` is low from t+1. Data registers (lane storage, pending
  rows, read and output data) have no reset.
* In reset, ``lookup_credit``, ``egress_valid``, ``config_in_ready``,
  ``config_out_valid``, ``config_out_start`` and ``config_out_last`` are low.
* Lookups presented in cycles t to u are dropped. A lookup may be presented
  again from cycle u+1, which is the first cycle after reset. Results and
  credits due in cycle t+1 or earlier still appear, later ones are lost.
* ``config_in_ready`` is first high in cycle u+2. A beat taken in cycle t is
  dropped with the command in progress. A response beat presented in cycle t+1
  may still be taken, and the rest of that response is lost, so the receiver
  drops a response that has no last beat before the next start beat.
* A reset drops every queued and in-flight lookup and the command in progress,
  with its response. The SRAM contents are kept. A write-back granted in cycle
  t or earlier is written, one granted later is not. In C0 the update age
  threshold returns to 4 (see Update age threshold).
* After power-up the table is undefined, so software writes every group before
  its lookups start.
* The parser hunts after reset, so the rest of a packet that was cut off is
  discarded until the next start beat.

The ingress pipes' credit counters go back to 8 with the same reset, so no
credit is lost. Software treats every command without a response as not done
and sends it again. JOIN, LEAVE, WRITE and AGE can be repeated safely.

Scan
----

``scan_en`` high selects shift. The flops form 16 chains from ``scan_in[k]``
to ``scan_out[k]`` on the rising edge of ``clk`` at up to 100 MHz. The chains
invert between some stages (the kit's scan flop has only an inverting output).
In functional mode ``scan_en`` is held low and ``scan_in`` is ignored.
B0's three added flops lengthen three chains by one, and C0's four lengthen
four other chains by one, so the chains of B0 and C0 are not the same.
