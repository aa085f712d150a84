Exchange and ring protocol models
=================================

The scatter exchange and the prediction ring are checked as two small Murphi
models in ``model/``, explored exhaustively with rumur. ``model/exchange.m``
holds the messages between two neighbouring copies, and ``model/ring.m`` the
read-modify-write pipeline in front of one ring memory, cycle by cycle.
``make -C model model`` builds and runs both and fails on any error or
deadlock. ``make -C model cases`` replays each counterexample in
``model/cases/`` and fails unless the earlier rule still gives the recorded
verdict.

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
================================  ==================================================

Both models return from the frame end to their start state, and every other
step except an idle clock moves the state forward, so a state space without
deadlock also reaches the frame end from every state.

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

========  ====================================================  ===========  ========
model     size                                                  states       time
========  ====================================================  ===========  ========
exchange  2 copies, 4-row ring, 5 rows, 3 words, queue 2,       13,792,368   about
          buffer 2                                                           2 min
ring      1 memory, 2 slots, 2 words, 2 blocks, 5 rows,         44,763       under
          12 entries, queue 3                                                1 s
========  ====================================================  ===========  ========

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

The access pipeline in :doc:`prediction` is longer and keeps the last merged
word instead of the second bypass. It is not the pipeline modelled here, and
the ring model should be brought to it before the bank's RTL is frozen.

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
