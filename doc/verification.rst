Verification
============

Case files
----------

The reference model writes each case into its own folder under
``tests/cases``. Every file is read with ``$readmemh`` and has one value a line.

=============  ==================================================================
file           contents
=============  ==================================================================
``cfg.hex``    16 words of 32 bits: number of frames F, FRAME_HEIGHT,
               DET_THRESHOLD, MEAS_NOISE, PROCESS_NOISE, HOLE_VAR, then zeros
``pix.hex``    ``(H + 6) * 240 * F`` beats of the pixel stream
``prior.hex``  ``(H / 2) * 240 * F`` beats of the prior stream
``post.hex``   ``(H / 2) * 240 * F`` expected beats of the posterior stream
=============  ==================================================================

A beat is 33 hex digits: the first is ``2 * tuser + tlast``, the other 32 are
``tdata`` with bit 127 first. A case with several frames has them back to back;
the prior of frame ``f + 1`` is the model's posterior of frame ``f`` where the
case says so.
