Beavertail-MVI interface
========================

Beavertail-MVI has four AXI4-Stream inputs and one AXI4-Stream output on
core_clk, and a register port on cfg_clk. Every output comes straight from a
register, so it changes only at a rising edge of its own clock. The function
behind the ports is given in Beavertail-MVI specification. This note gives what
a testbench sees at each port and register, through each reset and wherever
two requests meet.

Figures in cycles were measured in the unit testbench
tests/units/interface_tb.sv (``make check-units``) with core_clk at 1.0 GHz and
cfg_clk at a period of 5.06 ns, so that the phase between the clocks sweeps
over the run. Where another run gives a figure, we name it.

This note describes release 2.2. Releases 1.0 to 2.1 differ in reg_rdata
when a read is held into a configuration reset (Beavertail-MVI integration
notes, section Release 2.2), and release 1.0 also in the wait at tuser after a
lower PAIR_WAIT and the status of a last row without tlast (section Release
1.1). The unit and top-level testbenches of release 2.2 are the patched copies
that ``make rdata-sources`` writes.

Ports
-----

============================== ===== ========= ====== ==========================================
port                           dir   clock     edge   use
============================== ===== ========= ====== ==========================================
core_clk                       in              south  core clock, 1.0 GHz
core_rst_n                     in    async     south  core reset, active low
cfg_clk                        in              south  register port clock, 200 MHz
cfg_rst_n                      in    async     south  register port reset, active low
est_l_tvalid, est_r_tvalid     in    core_clk  west   estimation streams, frame n
est_l_tready, est_r_tready     out   core_clk  west
est_l_tdata[63:0], est_r_tdata in    core_clk  west   two pixels a beat
est_l_tlast, est_r_tlast       in    core_clk  west   last beat of a source row
est_l_tuser, est_r_tuser       in    core_clk  west   first beat of a frame
ren_l_*, ren_r_*               same  core_clk  west   render streams, frame n-1
pnl_tvalid                     out   core_clk  east   panel stream
pnl_tready                     in    core_clk  east
pnl_tdata[127:0]               out   core_clk  east   four panel pixels a beat
pnl_tlast                      out   core_clk  east   last beat of a panel line
pnl_tuser                      out   core_clk  east   first beat of a render frame
reg_req                        in    cfg_clk   south  register request, level
reg_write                      in    cfg_clk   south  1 write, 0 read
reg_addr[7:0]                  in    cfg_clk   south  byte address, bits [1:0] ignored
reg_wdata[31:0]                in    cfg_clk   south
reg_ack                        out   cfg_clk   south  one cycle, ends the access
reg_rdata[31:0]                out   cfg_clk   south  valid with reg_ack on a read
scan_en                        in              south  scan shift enable
scan_in[16:0]                  in              south  chains 0 to 15 core_clk, 16 cfg_clk
scan_out[16:0]                 out             south
============================== ===== ========= ====== ==========================================

The pixel layout of tdata and pnl_tdata is given in Beavertail-MVI
specification, sections Pixels and Panel stream.

Stream inputs
-------------

A transfer happens at a rising edge of core_clk at which tvalid and tready are
both high. tready is a register and never depends on an input in the same
cycle. Each stream input has a skid buffer of two beats and keeps tready high
while it has room, also while it drops beats. A stream therefore runs at one
beat a cycle as long as its consumer keeps up.

tready goes low in these cases:

- At a frame start. The stream takes the tuser beat and at most one beat after
  it, and then holds tready low until the frame starts under the rules of
  Beavertail-MVI specification, sections Input streams and Frame sequencing.
- Inside an estimation frame, while the pyramid has no free row in its banks.
  They hold three quarter block rows and two eighth block rows a view, and a
  row is freed when the estimators have finished with it.
- Inside a render frame, while the row writer is two source rows ahead of the
  panel (see Panel back-pressure).
- While a short row or a short frame is padded (see Malformed input).
- In a core reset and until the configuration has been captured after it (see
  Resets).

An estimation stream is counted against the frame size that the core holds at
the frame start. A render stream is counted against the size of the field
pair that the render frame reads, as Beavertail-MVI specification, section
Frame sequencing, states. After a FRAME_SIZE change the render streams
therefore switch one frame later, with the first render frame that reads a
field estimated at the new size.

A stream that has waited at tuser for PAIR_WAIT x 16 cycles, counted only
while its partner is neither at tuser nor discarding a frame, times out. It
raises tready again, takes and drops the rest of that frame at full rate, and
sets the pair timeout bit of its pair in STATUS. With the partner absent,
tready rises again 16 x PAIR_WAIT + 2 core cycles after the edge that takes
the tuser beat. With PAIR_WAIT at 0 a stream
times out in its first cycle at tuser unless its partner is at tuser or
discarding. The limit is the PAIR_WAIT that the core holds in each cycle. A
stream that has already waited as long as a newly captured, lower limit times
out at the second core_clk edge after the capture, and its tready rises at that
edge, 10 to 11 core cycles after the cfg_clk edge at which the write's reg_ack
rises (see Configuration in the core).

The timeout brings the views back together when the waiting stream is one
frame behind its partner, as after a core reset (Beavertail-MVI
specification, section Input streams). When the partner is merely late with
the same frame, the waiting stream discards that frame, and the partner's
frame k then starts together with the waiting stream's frame k + 1. The
testbench shows this with est_r offering its tuser 300 cycles after est_l at
a PAIR_WAIT of 8. Later frames then pair up one frame apart in the same way
until another timeout. The source must therefore offer the two tuser beats of
a pair within PAIR_WAIT x 16 cycles of each other.

Malformed input
---------------

The four stream inputs behave alike. Each delivers exactly H rows of W pixels
a frame to its consumer, by the padding and dropping rules of Beavertail-MVI
specification, section Input streams. The table gives what a testbench sees
for each kind of malformed input. A row has W / 2 beats.

============================================ ===================================================== ===========
input                                        seen at the port                                      STATUS
============================================ ===================================================== ===========
tlast before beat W / 2 of a row             the row is padded after the tlast beat, and tready     short row
                                             falls for that time once the skid buffer is full
more than W / 2 beats in a row               the extra beats up to and including tlast are taken   long row
                                             at full rate and dropped
no tlast on a row other than the last        the row ends after W / 2 beats, and the next row up   long row,
                                             to and including its tlast is dropped as too long.    short frame
                                             Later rows move up by one, and the frame is padded
                                             at the next tuser. If the next beat is the next
                                             frame's tuser, nothing is dropped and only the short
                                             frame is reported
no tlast on the last row of a frame          the frame as sent. If the next beat is the next       long row
                                             frame's tuser, nothing is dropped. Other beats are
                                             dropped as a long row up to a tlast and then as a
                                             long frame
tuser before H rows, also inside a row       the tuser beat and one more are taken, tready stays   short frame
                                             low while the frame is padded, and the tuser beat
                                             starts the next frame
rows after row H - 1, before the next tuser  taken at full rate and dropped                        long frame
a frame without tuser                        the whole frame is dropped as rows after row H - 1,   long frame
                                             up to the next beat with tuser
a second tuser in one frame                  as a tuser before H rows                              short frame
beats before the first tuser after a core    taken and dropped                                     none
reset
partner not at tuser in time                 as described under Stream inputs                      pair timeout
                                                                                                   only, no
                                                                                                   other error
                                                                                                   of the
                                                                                                   discarded
                                                                                                   frame
============================================ ===================================================== ===========

A short frame ends only when the next tuser arrives, so its estimation or
render frame cannot complete before that beat is offered. STATUS has one bit a
kind and stream, so a bit says that the error happened at least once since it
was cleared. Bit 16 does not say which estimation stream timed out, nor bit 17
which render stream.

Panel stream
------------

pnl_tvalid, pnl_tdata, pnl_tlast and pnl_tuser come from registers. A beat stays
on the port unchanged until it is taken, and pnl_tvalid is then low for at
least one cycle, so the block sends at most one beat every two cycles.
pnl_tvalid can also stay low between beats of a line while the lanes wait for a
source row or for bank cycles. The panel stream keeps no timing of its own.

A line has W / 2 beats (960 at full width) with pnl_tlast on the last one, and
a render frame has 2 H lines with pnl_tuser on its first beat. W and H are the
size of the render frame. pnl_tlast and pnl_tuser have no meaning while
pnl_tvalid is low.

Panel back-pressure
-------------------

While pnl_tready is low, the waiting beat holds the output register, the lane
buffers of 12 subpixels fill and the lanes stop. Behind them the render and
estimation streams stop as follows:

- The row writer takes source row r only while 2 r < L + 3, where L counts
  the lines of the render frame whose last beat has been formed, the waiting
  beat included. Each render stream therefore takes the rows that this allows
  and at most seven beats of the next row (four in the relay FIFO, one in the
  output register of the stream input and two in its skid buffer), and then
  holds tready low. With the panel stalled from the first beat of a frame 64
  pixels wide (L = 0), each render stream took rows 0 and 1 and seven beats,
  71 beats in all.
- The next render frame waits at its tuser until the last beat of the stalled
  frame has been taken.
- The stall does not stop the estimation streams inside a frame. An
  estimation frame that writes the other field pair runs and completes during
  the stall. The next one, which targets the pair that the stalled frame
  reads, waits at its tuser with two beats taken until the last panel beat of
  the render frame has been taken. Its third beat was taken 5 core cycles
  after that beat.

Nothing is lost. A render frame stalled from its first beat gave the same line
CRCs as the same frame sent without a stall, and no pair timeout came, because
both streams of a pair wait at tuser together. A timeout can still come where
the source offers one stream's tuser more than PAIR_WAIT x 16 cycles before the
other's, as at any frame start.

Register port
-------------

The register port is a level handshake on cfg_clk. The master raises reg_req
with reg_write, reg_addr and reg_wdata, and holds them until it samples
reg_ack high. The block samples reg_req into a register and performs the
access one cycle later, so reg_ack rises at the second cfg_clk edge that
samples reg_req high and stays high for exactly one cycle. A write takes
effect in the register file at that edge. A read returns in reg_rdata the
value that the register held in the cycle before that edge.

After reg_ack the block starts no access until it has sampled reg_req low, so
the master must drop reg_req for at least one cycle. A master that keeps
reg_req high gets no second reg_ack.

reg_rdata changes only with the reg_ack of a read and holds its value until
the next one. It has no reset, so it is unknown after power-on until the first
read, and writes and resets leave it as it is.

Registers
---------

Addresses are byte addresses. Unlisted addresses read zero and ignore writes,
and so do the read-only registers. Bits outside the listed fields read zero
and ignore writes. The meaning of each field is given in
Beavertail-MVI specification.

======= =========== ====== ========================================================== ==========
address name        access fields                                                     reset
======= =========== ====== ========================================================== ==========
0x00    ID          RO     [31:0] 0x4D564901                                          0x4D564901
0x04    CTRL        RW     [0] RUN, frames may start. [6:4] SLANT                     0x00000011
0x08    FRAME_SIZE  RW     [10:0] width W, [26:16] height H                           0x04380780
0x0C    EST_PARAM   RW     [5:0] CONS_THR, [19:8] AMB_THR                             0x00001002
0x10    PAIR_WAIT   RW     [15:0] partner wait in units of 16 core cycles             0x00001000
0x20    STATUS      RW1C   [17:0] sticky errors, see below                            0
0x24    FRAME_COUNT RO     [15:0] estimation frames done, [31:16] render frames done  0
0x28    FIELD_STATE RO     [1:0] valid, [4] latest, [8] est busy, [9] render busy,    0x10
                           [12] render pair, of the running or last render
                           frame
0x30    DEBUG_ADDR  RW     [6:0] bx, [14:8] by, [16] pair                             0
0x34    DEBUG_DATA  RO     [18:0] field entry at DEBUG_ADDR                           0
======= =========== ====== ========================================================== ==========

FRAME_SIZE is stored as W / 64 and H / 8. Low bits read as zero, and a written
value is clamped to 64..1920 and 16..1080.

STATUS has four bits a stream and two pair timeout bits:

======== ============================ ========================================
bits     stream                       bit order within the stream
======== ============================ ========================================
[3:0]    est_l                        short row, long row, short frame, long frame
[7:4]    est_r                        as est_l
[11:8]   ren_l                        as est_l
[15:12]  ren_r                        as est_l
[16]     estimation pair timeout      est_l or est_r
[17]     render pair timeout          ren_l or ren_r
======== ============================ ========================================

FRAME_COUNT counts frames since the last core reset and wraps at 65,536. An
estimation frame counts when its field is complete, a render frame one cycle
after its last panel beat has been taken.

Configuration in the core
-------------------------

The register file sends a copy of CTRL, FRAME_SIZE, EST_PARAM, PAIR_WAIT and
DEBUG_ADDR to the core whenever one of them differs from the copy last sent,
and the core captures the whole copy at once. A write reaches the core 8 to 9
core cycles after the cfg_clk edge at which its reg_ack rises, and at most 24
when the handshake of the write before it is still under way. Each register then
takes effect as follows:

============= ================================== ===================================================
register      taken by the core                  a write applies to
============= ================================== ===================================================
CTRL.RUN      at every frame start               frames that start after the capture. A frame that
                                                 has started completes, and the next one waits at
                                                 its tuser for as long as RUN is clear. Two
                                                 streams that both wait there count no pair
                                                 timeout
CTRL.SLANT    at a render frame start            the first render frame that starts after the
                                                 capture
FRAME_SIZE    at an estimation frame start       the first estimation frame that starts after the
                                                 capture, and the render frame that reads its
                                                 field. A render frame without a valid field takes
                                                 the size held at its own start
EST_PARAM     at an estimation frame start       the first estimation frame that starts after the
                                                 capture
PAIR_WAIT     in every cycle of a wait at tuser  waits from the cycle after the capture on. A
                                                 stream that has already waited as long as the
                                                 new limit or longer times out at the second
                                                 core_clk edge after the capture
DEBUG_ADDR    at each debug read                 see Status and debug
============= ================================== ===================================================

A frame that starts in the cycle of a capture takes the values from before
it. Two writes can reach the core in two handshakes, so a frame that starts
between them sees the first and not the second. Because each handshake carries
all registers, a write that sets CTRL.RUN brings every earlier write with it.
A master that needs a frame to start with a given set of values therefore
clears RUN, writes the set and then sets RUN.

Status and debug
----------------

The core sends STATUS events, FRAME_COUNT, FIELD_STATE and DEBUG_DATA to the
register file as one snapshot, every 30 to 31 core cycles at the clocks above
(about six cfg_clk cycles). The four registers are loaded at the same cfg_clk
edge, so the two halves of FRAME_COUNT always belong together, while two reads
can see two different snapshots. A read whose reg_ack comes at the edge that
loads a snapshot returns the value from before it.

An error reaches STATUS 13 to 46 core cycles after the stream input takes up
the beat that caused it.
Errors of several streams, or several errors of one stream, that fall into one
snapshot set all their bits at the same edge.

A STATUS write clears the bits that are written as one, at the edge of its
reg_ack. A bit that the snapshot of the same edge sets stays set. An error
whose snapshot has not yet arrived sets its bit again after the clear. A
testbench that clears STATUS after a malformed frame should wait at least 50
core cycles after the last beat of that frame.

The field store reads the entry at DEBUG_ADDR once every 64 core cycles. The
read has the lowest priority at the banks of its pair, below the consistency
check's writes, the vector fetch and the previous-frame reads, so it can wait a
few cycles, and it never delays those. After a DEBUG_ADDR write, DEBUG_DATA
keeps showing the entry at the previous address until the first snapshot that
carries the new one. In our runs a read right after the write returned the
previous entry every time, and the new entry could be read 45 to 121 core
cycles after the cfg_clk edge at which the write's reg_ack rises. The top testbench waits 600 core cycles,
which we take as the bound.

DEBUG_DATA reads the pair that DEBUG_ADDR[16] names, whether it is valid or
not. A pair that an estimation frame is writing shows the new entries where
the consistency check has written them and the entries of the earlier field
elsewhere. No reset clears the field banks, so an entry that was never written
since power-on is unknown.

Resets
------

Each reset is synchronized into its own domain and into the other one. Both
must stay low for at least two cfg_clk cycles with both clocks running. A core
reset shorter than one cfg_clk cycle is seen by the core but not by the
configuration side, which then never sends the configuration again, so every
tready stays low until a register write changes a value. The testbench shows
this with a pulse of 2.2 ns. What each reset clears is given in Beavertail-MVI
specification, section Resets.

=================================== ================================================ ================================================
output                              core reset                                       configuration reset
=================================== ================================================ ================================================
est_*_tready, ren_*_tready          low from the third core_clk edge after           unchanged
                                    core_rst_n falls until the configuration is
                                    captured after the release
pnl_tvalid, pnl_tlast, pnl_tuser    low from the same edge until the first beat      unchanged
                                    of a new render frame
pnl_tdata                           not reset, no meaning while pnl_tvalid is low     unchanged
reg_ack                             unchanged                                        low from the third cfg_clk edge after
                                                                                     cfg_rst_n falls, and high again at the
                                                                                     fourth edge after it rises at the earliest
reg_rdata                           unchanged                                        holds, not reset
=================================== ================================================ ================================================

Edges are counted from the first edge after the reset pin changes. Where the
pin changes close to an edge, the synchronizer can take the change one edge
later.

Core reset
~~~~~~~~~~

- A beat taken at or before the closing edge is dropped with the rest of its
  frame, as are the beats in the skid buffers, relays and pipelines. A panel
  beat on offer is withdrawn without a transfer unless pnl_tready is high at
  the closing edge, which takes it. The panel stream can stop in the middle of
  a line.
- The register port works normally during and after the reset, and writes are
  kept. STATUS, FRAME_COUNT, FIELD_STATE and DEBUG_DATA show the last snapshot
  from before the reset until the first snapshot after it, within about 40
  core cycles of core_rst_n rising (FRAME_COUNT read 0 at 42 cycles). STATUS
  keeps its bits, but error events that the core had collected and not yet
  sent are lost.
- Every tready stays low after the release until the configuration that the
  register file sends again has been captured, 29 to 35 core cycles after
  core_rst_n rose at the clocks above. It then rises on all four streams in the same
  cycle, and the captured values apply at once. A beat offered from the first
  cycle after the release simply waits for tready.
- Each stream then takes and drops beats up to a tuser. A pair of frames whose
  tuser beats are on offer from the first cycle after the release is the first
  one estimated.
- Once the first snapshot has arrived, FRAME_COUNT reads 0 until the first
  frame completes and FIELD_STATE 0x10 until the first frame starts. The next
  panel beat carries pnl_tuser.

Configuration reset
~~~~~~~~~~~~~~~~~~~

- An access that gets its reg_ack at the first or second cfg_clk edge after
  cfg_rst_n falls completes. A write acknowledged there is then undone by the
  reset at the third edge. An access without a reg_ack by then gets none during
  the reset. If the master keeps reg_req high through the reset, the access is
  performed on the reset values with reg_ack at the fourth edge after cfg_rst_n
  rises, which is also the earliest reg_ack for a request raised in the first
  cycle after the release.
- The streams and the panel stream are not interrupted, and the core keeps the
  configuration that it captured before the reset.
- After the release the registers hold their reset values. STATUS and
  FRAME_COUNT read 0, FIELD_STATE 0x10 and DEBUG_DATA 0 until the first
  snapshot after the release (36 to 51 core cycles after cfg_rst_n rose in our
  runs), which brings back the core's frame counts and field state. STATUS
  then collects new errors, and the errors of a snapshot that the reset cut
  short come again, so such an error can be reported twice.
- The reset values reach the core about 50 core cycles after the release (36
  to 51 measured). The next estimation frame that starts after that runs with
  them: RUN set, 1920x1080, the default EST_PARAM. PAIR_WAIT and DEBUG_ADDR
  apply at once. Writes made after the release follow in later handshakes, so a
  frame can start between the defaults and the new values.

Requests that meet
------------------

================================================ ===========================================================
meeting                                          outcome
================================================ ===========================================================
write to CTRL, FRAME_SIZE or EST_PARAM while     applies to the first frame that starts after the capture,
frames are in flight                             see Configuration in the core
capture in the cycle of a frame start            the frame takes the values from before the capture
two writes, frame start between their captures   the frame sees the first write only
STATUS write-one-to-clear and a snapshot that    the bit stays set
sets the same bit at the same edge
STATUS clear and an error not yet sent           the bit is set again when its snapshot arrives
read and a snapshot at the same edge             the read returns the value from before the snapshot
DEBUG_DATA read right after a DEBUG_ADDR write   the entry at the previous address, until the new entry
                                                 arrives (at most 600 core cycles)
errors of two streams in one snapshot            both bits are set at the same edge
pair timeouts of est_l and est_r                 one bit, 16 (17 for ren_l and ren_r)
register access during a core reset              performed normally, status registers show the snapshot
                                                 from before the reset
register access across a configuration reset     acknowledged at the first or second edge after
                                                 cfg_rst_n falls, or after the release if reg_req is held
register write during a configuration reset      no reg_ack during the reset, performed after it on the
                                                 reset values if reg_req is held
estimation frame completes in the cycle in       the render frame reads the pair that was the latest
which a render frame starts                      before that completion
render frame ends in the cycle in which an       the estimation frame starts one cycle later
estimation frame could start on its pair
estimation and render frames start in one cycle  order free, they never use the same pair
PAIR_WAIT lowered below a wait under way         the stream times out at the second core_clk edge
                                                 after the capture
partner at tuser later than PAIR_WAIT x 16       the waiting stream discards its frame, and the late
cycles with the same frame                       frame pairs with the waiting stream's next frame
CTRL.RUN cleared during a frame                  the frame completes, the next one waits at tuser
debug read and other reads of a field pair       the debug read waits, the others are never delayed
panel stall and estimation frame on the          the estimation frame waits at tuser until the last panel
rendered pair                                    beat of the render frame has been taken
core and configuration resets together           each side as described, and the core starts with the
                                                 reset values
================================================ ===========================================================
