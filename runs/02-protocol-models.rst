Protocol models and their counterexamples
=========================================

Run: ``make -C model/murphi`` (rumur, 4 threads, five-minute limit a model).

.. list-table::
   :header-rows: 1

   * - Model
     - Sizes
     - States
     - Time
     - Result
   * - ``pool_messages.m``
     - 2 x 2 display tiles, 2 slots, 2 entries, 3 tiles, 1 eye, one core reset
     - 10,279,716
     - 125 s
     - no error, liveness held
   * - ``pool_pipeline.m``
     - 3 x 2 display tiles, same pool, no reset
     - 41,594,439
     - 138 s
     - no error
   * - broken copy, publish before the last write
     -
     - 91
     - under 1 s
     - fails, as it must
   * - broken copy, RETIRE without its frame tag
     -
     - 68,047
     - under 1 s
     - fails (deadlock), as it must

The models found nine counterexamples against the first text of the
specification. Each is now a bench case, played inside the existing runs
(tests/cases/README.rst lists them). All pass on both revisions except where
noted below, and the specification now carries the decisions: the block and
entry are freed only after the clear reaches the resolve engine, the retire
queue's head waits while a tile it names is resident but unpublished, RETIREs
carry a four-frame sequence, each display tile's group is ordered, and MESH
beats have a place.

``frame_resend`` (frame 1's copy of a tile re-sent in frame 2 with new
texels) failed on the RTL:

::

   BENCH FAIL pixel 1024 (display tile 4, x 0 y 0): expected tuser 1 tlast 0 data 895fa155d8a66bc4, got tuser 1 tlast 0 data 3d0346930d54a777

The walker started frame 2 while frame 1's last RETIREs were still queued,
so frame 1's descriptor of the tile was still valid and matched. We fixed it
in the top: a FRAME now waits until the retire queue is empty and its last
clear has been sent, so the walker never starts a frame while descriptors of
the previous one are valid. The frame boundary then costs a few hundred
cycles per frame. All runs pass after the fix, and the workload's pixel rate
did not move.

Not covered by the models: both eyes, four slices, densities, the stream
errors and the ring. The pipeline model's latencies were assumed (two
write-bus stages, load path of two) and must be run again against the RTL's
(four write-bus stages, publish five cycles after the last beat). The pool fit
under fragmentation is argued in the specification (four live tiles of one eye
in a slice always fit), not model-checked.
