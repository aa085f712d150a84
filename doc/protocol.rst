Exchange and ring protocol models
=================================

The scatter exchange and the prediction ring are checked as small Murphi
models in ``model/``, explored exhaustively with rumur. ``model/exchange.m``
holds the messages between two neighbouring copies. ``model/ring_pipeline.m``
holds one ring memory and the access pipeline of ``ofe_ring_bank`` in front
of it, cycle by cycle, with the readers, the entry pools and the period gate
of :doc:`prediction`. ``model/ring.m`` keeps the shorter pipeline of the plan,
on which the forwarding and known-empty rules were first worked out.
``make -C model model`` builds and runs all three and fails on any error or
deadlock. ``make -C model cases`` replays each case in ``model/cases/``, an
earlier or a deliberately broken rule, and fails unless it still gives the
recorded verdict.

Rules as modelled
-----------------

The exchange model follows the ring schedule of :doc:`plan` on a smaller
ring. Each copy walks every source row twice, pushing its own entries into
its queue and the entries for the boundary band onto its link, with an
end-of-walk marker after each walk. A link has a credit count at the sender,
one relay register and a receive buffer at the receiver. Markers are taken
at the receiver's input and return their credit at once. The own queue and
the receive buffer each write the oldest entry whose word is open. A word is
open for row ``r`` once the copy's own Kalman stage has cleared row ``r - 8``
at that word, or when that row lies above the image. The Kalman stage clears
row ``n - 1`` word by word in period ``n``. A copy starts period ``n + 1`` once
its first walk of source row ``n + 4`` is written, the neighbour's first-walk
marker of that row has arrived, and no entry for row ``n + 1`` is left in its
queue or receive buffer. A source row is walked only once the top's prior
buffers hold it, which needs every copy to have finished both walks of the
row two above.

The ring model issues from one queue. A scatter is read in cycle 0, its word
is on the memory output in cycle 1 and registered, merged in cycle 2 and
written in cycle 3. The write has the port in its cycle, and the clear, the
warp read, the Kalman read and a scatter read share the other cycles in any
order. The merge takes the word being written (one cycle ahead) or the word
written in the cycle before (two cycles ahead) in place of the word it read,
when either has the same address. The Kalman stage reads a word and then
clears it. A cleared word is held as known to be empty in one register
until the next clear or until the first scatter to it issues, and that
scatter skips the read.

The ring pipeline model follows ``ofe_ring_bank`` register for register.
A write operation, a scatter entry or a clear, is issued and then passes
S1 to S4 and the write cycle in order, one operation a cycle. A scatter that
reads its word takes the word from the memory in its port cycle, and it
travels with the operation to S4, as the read data and ``s4_word`` do. The
merge in S4 takes an empty word for a clear, the held word for a scatter
that follows, and the word read otherwise. It replaces the block when the
old block is empty or the bank's key of the entry is larger, and the result
becomes the held word and is written in the next cycle. The port goes to the
write of the operation in S4 first, then to the Kalman reader, the warp
reader and the read of a scatter. A scatter to the address of the last write
operation follows it without a read. Any other scatter waits while its
address is in S1, S2 or S3, and no scatter issues in a cycle in which a
reader is kept off the port. A clear issues with the second Kalman reading
of its word, and in its cycle no scatter issues.

The readers are those of ``ofe_ring``. Each keeps a stream buffer of two
words counted with its reads in flight, which return three cycles after the
grant. The Kalman reader reads a row once the period is past it and the warp
reader has finished it. The consumer is the one of the unit bench. Each take
consumes one warp and one Kalman word, pass ``y`` taking warp row
``(y - 2) / 2`` and Kalman row ``(y - 4) / 2``, and any cycle may be a stall.

The own queue and the left receive buffer are entry pools with the age order
of ``ofe_entry_pool``, an open flag per entry registered from the open limit,
and an offer register with the oldest open entry other than the one on
offer, held until the bank takes it. The bank takes the left buffer's offer
before the own queue's. The open limit is the clear pointer plus two rows.
The gate steps from period ``p`` when the entries of row ``p + 1`` have
arrived and none waits in a pool, a stage or the write cycle, on flags
registered a cycle earlier, and two cycles after the last step. The arrival
flag stands for the walk counts and markers, which the RTL also sees a cycle
after the last entry. The frame restarts in the cycle after the last clear
issues, with that clear still in the pipeline, and the bank keeps its held
word and last address into the next frame.

Checks
------

================================  ==================================================
model                             property
================================  ==================================================
exchange                          no write lands in a slot holding an older row
exchange                          every entry is written once, to its row, before
                                  the warp reads the row, and none after
exchange                          entries and markers arrive in walk order
exchange                          credits stay within 0 and the depth, and credits,
                                  the relay and the receive buffer add up to it
exchange                          copies stay within one period while source rows
                                  remain
exchange                          no deadlock from frame start through frame end,
                                  and the ring is empty at frame end
ring                              each entry is merged once
ring                              every warp and Kalman read equals an order-free
                                  reference, the first source of each slot by the
                                  order of :doc:`arithmetic`
ring                              no write for a row after the warp has read it, and
                                  no write onto a word holding another row
ring                              no deadlock, and the memory is empty at frame end
ring_pipeline                     each entry is merged once, and every entry is
                                  merged by the frame end
ring_pipeline                     every write keeps, in each block, the entry that
                                  wins among those merged into it before, by the
                                  bank's own key
ring_pipeline                     both readings of every word by the warp and the
                                  Kalman reader equal the order-free reference
ring_pipeline                     no scatter issues onto a word before the clear of
                                  the row that held it has issued
ring_pipeline                     no write for a row lands after the clear of its
                                  word has issued
ring_pipeline                     no deadlock, and a frame end can be reached from
                                  every state
================================  ==================================================

The exchange and ring models return from the frame end to their start state,
and every other step except an idle clock moves the state forward, so a
state space without deadlock also reaches the frame end from every state.
The ring pipeline model checks that property directly, since its frame end
leaves operations in the pipeline. It passes, so the pipeline of the RTL
shows no fault at this size.

Sizes
-----

The exchange model reduces the vertical reach from three block rows to one
and scales the rest with it. The ring holds four rows instead of eight, a
period walks source row ``n + 2``, the first walk writes rows ``n + 1`` and
``n + 2`` and the second walk row ``n + 3``. Row ``n + 3`` shares its slot with
row ``n - 1``, which the Kalman stage is clearing, as row ``n + 7`` does in the
full ring, and row ``n + 4`` from a neighbour a period ahead shares its slot
with row ``n``, which the warp is reading. A frame of five block rows is the
shortest in which both collisions occur with a real row in the slot. Three
words stand for the two windows, and the middle word is the boundary band
that both copies write. Each copy has two sources a row, one on its own word
and one on the band. The own source moves one row up or down and the band
source one row up, none or one down, which gives 36 start states.

The ring model has one memory with two row slots, two words and two blocks
a word, and five rows, so that row ``p + 1`` waits on the clear of row
``p - 1`` in every period. Twelve fixed entries fill the rows. Pairs of them
hit one block, tie on motion and code and differ in column, or tie on
everything but the source row, and others hit the second block of a word
that is being merged.

=============  ====================================================  ===========  ========
model          size                                                  states       time
=============  ====================================================  ===========  ========
exchange       2 copies, 4-row ring, 5 rows, 3 words, queue 2,       13,792,368   about
               buffer 2                                                           2 min
ring           1 memory, 2 slots, 2 words, 2 blocks, 5 rows,         44,763       under
               12 entries, queue 3                                                1 s
ring_pipeline  1 memory, 2 slots, 2 words, 2 blocks, 4 rows,         25,589       about
               11 entries, own queue 2, left buffer 2, streams 2                  15 s
=============  ====================================================  ===========  ========

The ring pipeline model has four rows, so that rows 2 and 3 wait on the
clears of rows 0 and 1, and the frame ends with clears in flight. Eleven
fixed entries fill the rows, six in the own queue and five in the left
buffer. Two of them contest one block from both pools and are decided by the
source column, two in one pool tie on everything but the source row, and
two are decided by the code against a lower source column. Entries of one
row go to two blocks of a word or to two words, so that scatters follow one
another, read behind a write and wait on a write in flight. In row 2 the
older entry waits on a later clear than the younger one. Most of the run
time goes to the frame-end property.

Times are for four threads on this machine. Each case in ``model/cases``
replays in under a minute.

Decisions
---------

* A marker never takes a receive buffer entry. The receiver counts it at its
  input and returns the credit at once.
* A copy knows every entry for row ``n + 1`` is written when the markers have
  arrived and no entry for that row is left in its own queue, its receive
  buffers or its access pipeline.
* Source rows below the image are not walked and send no marker. The gate
  takes their markers as arrived, as on the tied-off outer links.
* The merged word being written and the word written one cycle before are
  both forwarded to the merge, since a scatter two cycles behind another to
  the same word reads the word before it is written.
* The known-empty mark of a cleared word is dropped when the first scatter
  to that word issues. Later scatters read the word or take it from a bypass.
* A clear writes an empty word. Writes waiting on the word follow it through
  the path that skips the read, rather than riding in the clear's own write.
* The Kalman clear of row ``n - 1`` may run into period ``n + 1`` by the
  pipeline's latency, but is finished before period ``n + 2`` starts.
* The ring pipeline model takes the consumer of the unit bench, which takes
  both streams in step. The gate does not wait for the Kalman reader, so a
  word that gets no entry for row ``r`` is read by the warp whether or not
  the clear of row ``r - 8`` has issued. The ring relies on its consumer
  keeping the Kalman stream within a few rows of the warp stream.
* The model checks the follow path and the read hazard together with
  admission. A scatter can issue three cycles after the clear of its word
  at the earliest, when the clear is in S3, so it either follows the clear
  or waits for it.

What the models leave out
-------------------------

The exchange model has one boundary, so no copy has two neighbours. It keeps
the relay register but not the output and input registers of the link, which
add only latency. Credits return without delay. A delayed credit only holds
a sender back, which the model already allows by never forcing a step, so
no state of the real link is missed. The ring is written in one step per
entry, without its port and pipeline. Motion is fixed per source for a
frame, and the patterns are limited as above.

The ring model has a single issue queue instead of the own queue and two
receive buffers, and one memory holding both parities, so the warp and the
Kalman stage meet on one port more often than they do in the ring. An entry
for row ``r`` arrives only after every entry of the rows above, which is the
order that the exchange model shows the walks and links give. The second
warp reading and the even-row Kalman reading of a word are left out, since
they read the same content as the first.

The ring pipeline model also has one memory for both parities, with the same
effect on the port. It has the left receive buffer and the own queue but not
the right buffer, whose offer sits between them in priority and is served by
the same rules. The left buffer takes an entry whenever it has room, without
the credit loop, which only delays a sender. An own entry for row ``r``
arrives from period ``r - 1`` and a neighbour's from period ``r - 2``, a
period ahead, as rows ``r - 7`` and ``r - 8`` in the ring. Within one pool
the rows arrive in order, and within a row in any order, for the walk order
and the in-order links. The gate waits only for row ``p + 1``, not for the
first walks of the rows below it. The order keys that the bank keeps beside
the held and the read word are taken as those of the blocks beside them.
After a clear the held word is empty while the keys are still the old
blocks', which the merge never uses, since an empty block loses to any
entry. A read samples the memory in the cycle of its issue, which gives the
same word as the port cycle because no write can land between them. The
model starts from the ring written empty and leaves out the initialization
after a core reset, the word widths, the 64 words of a row and the arithmetic
of the key, which the unit tests of :doc:`prediction` cover. Entries of the
next frame arrive only after the frame restart, as the top starts a frame
only when every copy has finished the last one.

Counterexamples
---------------

==================================  ===================================  ================================================
case                                earlier rule                         bench test to ask for
==================================  ===================================  ================================================
``frame_start.txt``                 rows above the image wait for a      first frame after a core reset with downward
                                    clear like any other                 motion of 5 to 6 rows in the first source rows
``neighbour_ahead.txt``             first-walk entries written at once   largest downward motion across both boundaries,
                                                                         with one copy held a period behind the other
``frame_end.txt``                   gate waits for markers of rows       shortest frame (height 8) followed by a second
                                    below the image                      frame, with motion in the last rows
``stale_read.txt``                  only a back-to-back scatter          scatters to one ring word one, two, three and
                                    is forwarded                         four cycles apart, with warp and Kalman reads
                                                                         between them
``known_empty.txt``                 a cleared word stays known to be     three or more scatters into a just-cleared word,
                                    empty until the next clear           spaced three cycles or more apart
==================================  ===================================  ================================================

In each bench test the posterior is compared with the reference model, and
the run must finish the frame.

The cases of the ring pipeline model each break one rule of the RTL, or of
its surroundings, to show that a check fails on it.

==============================  ============================================  ===============================
case                            broken rule                                   check that fails
==============================  ============================================  ===============================
``pipeline_hazard.txt``         the read hazard leaves out S3                 write keeps the merged entries
``pipeline_doubled.txt``        a pool keeps its offer after it is taken      entry merged once
``pipeline_order.txt``          the key leaves out the row step               reads equal the reference
``pipeline_late_write.txt``     the gate ignores the markers, reads           no write after the clear
                                unchecked
``pipeline_admission.txt``      the word under the clear pointer is open      no write onto an uncleared word
``pipeline_deadlock.txt``       the open limit is one row short               no deadlock
``pipeline_liveness.txt``       as ``pipeline_deadlock.txt``, without the     frame end reachable
                                deadlock test
==============================  ============================================  ===============================
