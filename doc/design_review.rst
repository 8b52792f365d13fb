Perentie-TBR design review
==========================

The plan was reviewed before any design work, from the requirements and the
plan alone. The findings cover ordinary operation (O), limits, errors and mode
changes (L), and budgets (B). A second review of the plan worked six further
cases through it (R). Every finding below was shown with a failing case, and
the specification now carries its fix. The last column names what covers each
one. Results are kept in ``runs/`` and the README, not here.

Bench runs are named by their plusargs. The Murphi models are
``model/murphi/pool_messages.m`` (the messages of the pool protocol) and
``model/murphi/pool_pipeline.m`` (the allocator, publish, retire and lookup
pipeline, cycle by cycle).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - At frame start the walker read the window for display tile (0, 0)
       before tile (0, 0) was published. All nine entries read invalid, and
       since the walker only checked its flops it stalled for good.
     - serious
     - A descriptor publish writes the macro and also any window entry it
       matches.
     - ``+test=frames`` (the walker starts before the first tile lands), the
       row turns of ``+test=workload``, and ``pool_pipeline.m``.
   * - O2
     - A tile kept for the next display row held its descriptor entry for
       about 200 display tiles, while the walker needed another tile of that
       entry eight columns on. With 16 full-density tiles per eye against
       203 a source row, the pool deadlocked.
     - serious
     - A tile lives only for the display row that fetched it and is sent
       again for each row that samples it. A RETIRE names up to four tiles.
     - Deadlock check of ``pool_messages.m`` with re-sent tiles, and the
       fovea of ``+test=workload``.
   * - O3
     - With lanes tied to positions in the neighbourhood, two lanes reached
       only two slices, so every footprint across a horizontal tile edge took
       two cycles (0.89 at half density, 0.80 at quarter).
     - serious
     - Each request carries its own tile's slice number, and the top steers
       the request and delays the slice number for the return per lane.
     - ``+test=workload`` throughput built with ``BLEND_LANES`` = 2 and at the
       chosen value, and the horizontal-edge footprints of ``+test=edges``.
   * - O4
     - With two vertex rows resident, a 51-beat MESH for row 2 waited for
       display tile (3, 0) to finish, while the tiles that (3, 0) needed sat
       behind it in the stream.
     - serious
     - A MESH is one beat of four vertices, held until the vertices it
       overwrites are no longer needed. A well-formed stream places it with
       the display tile after their last use.
     - MESH in the deadlock check of ``pool_messages.m``,
       ``+test=mesh_late``, and the row turns of ``+test=workload``.
   * - O5
     - At texel x = 15 the tap at 16 was clamped to 15, and the even bank's
       select then picked texel 14.
     - minor
     - The slice clamps the footprint into the tile and gives the outside
       tap's weight to the nearest inside tap (as in R2).
     - ``+test=edges`` (footprints at texel -1, 0, W - 2, W - 1 and W at
       each density), and the clamp cases in ``tests/model/``.
   * - L1
     - Descriptor valid bits kept in the macro survived a core reset in
       mid-frame. The walker found old entries valid with matching tags and
       read slots that were being refilled. Gate-level runs, which start
       memories at random, showed the same.
     - serious
     - The 64 valid bits per eye are flops, cleared by the core reset and by
       each retire.
     - ``+test=core_reset``, and the gate-level runs of every test from
       random starts.
   * - L2
     - While ``rst_n`` was held a ring access got no acknowledge. A core reset
       pulse between a write and the fall of its request made the core repeat
       the write.
     - serious
     - The core reset is synchronized into ``ring_clk``, the ring node answers
       core-register accesses with NOT_READY during it, and the core acts only
       on a request that rises after its reset ends.
     - ``+test=ring_core_reset`` (accesses across a core reset and in the
       first cycle after it).
   * - L3
     - With a two-entry skid buffer and registered ports on both sides, two
       beats sent against the old ready arrived after the buffer was full and
       were lost.
     - serious
     - An egress queue deep enough for every beat in flight (six entries, see
       R6), and credits in the resolve engine for every sample and pixel in
       flight.
     - ``+test=stalls`` (random long and short stalls, checked beat for beat
       against the model).
   * - L4
     - TILE (0, 0) then TILE (8, 0) with the retire of (0, 0) behind them
       stalled on the descriptor entry while the pool was not full. A RETIRE
       past the frame's last display tile left a retire pending forever.
       Neither raised an error.
     - serious
     - Stream errors on a RETIRE outside the frame, on framing, and when the
       ingress and the walker have both waited for more than 1,024 cycles.
       Each sets a sticky STATUS bit.
     - ``+test=error_retire``, ``+test=error_framing``,
       ``+test=error_deadlock``, and the error streams in ``tests/model/``.
   * - L5
     - A core reset at beat 23 of a 64-beat tile left the back-end sending,
       and the ingress took the next beat as the start of a new tile.
     - serious
     - A first-beat bit in TUSER, and after a core reset the ingress discards
       beats until the first beat of a FRAME (see R1).
     - ``+test=core_reset`` (reset in mid-tile).
   * - L6
     - The ring chain shifted on ``ring_clk``, but scan shift has to run on the
       core clock pin.
     - minor
     - A test clock mux gives the ring node ``clk`` while ``scan_mode`` is high.
     - The scan shift simulation through every chain, driving only ``clk``.
   * - L7
     - A flop behind a closed clock gate saw no edge during its synchronous
       reset and stayed unknown.
     - minor
     - The synchronized reset holds every clock gate's enable high.
     - The four-state simulation after reset.
   * - B1
     - Outlines and ``BLEND_LANES`` were set from synthesis, but the targets are
       placed figures. Five hold buffers on each of a slice's 640 SRAM inputs
       and 8 to 24% growth put a 155 x 53 um slice at 58 to 63% and the block
       at about 117,000 cells.
     - serious
     - Outlines are fixed at RTL freeze from the placed area of the first full
       pass. ``BLEND_LANES`` is set from the synthesis count plus the expected
       growth and confirmed at placement. The SRAMs' clock arrival is chosen
       to cut hold buffers.
     - Placed cell counts and utilization in ``runs/``, and
       ``make check-floorplan`` in CI.
   * - B2
     - The IR-drop split gave the partitions what the top needs. A partition
       fed at its M6 straps drops about 0.2%, while the top carries the whole
       block's current from M9 and drops 1.3 to 2.7%.
     - serious
     - 0.4% for each partition and 2.1% for the top, with the top fed at bump
       sites from its first grid run.
     - The sign-off IR check at every level, with the top's sources at the
       bump sites.
   * - B3
     - With the macros counted, an 8% growth in cells moves utilization by
       only two points, so 56% on the final drop and 52% on the base could not
       both hold.
     - minor
     - Utilization is standard-cell area over the core less the macros and
       their halos.
     - ``make check-floorplan`` at both revisions.
   * - B4
     - The four spare cycles of the round trip could not be spent, because the
       slice latency, the top's select delay and the weight delay line were
       fixed separately.
     - minor
     - ``SLICE_LATENCY`` in the shared package sets all three, and an assertion
       holds the round trip at 12 cycles or fewer.
     - The latency assertion in the resolve engine, live in every bench run.
   * - R1
     - A core reset in mid-frame let the ingress take the rest of that frame's
       tiles, whose RETIREs named display tiles the restarted walker would not
       reach. Allocation then stalled the stream ahead of the next FRAME, and
       every further reset ended the same way.
     - serious
     - After a core reset the ingress discards every beat until the first beat
       of a FRAME, and a FRAME precedes all of its frame's commands.
     - ``+test=core_reset`` (the output restarts at the second frame), and
       the core reset at any point in ``pool_messages.m``.
   * - R2
     - With zero-weight outside taps, a white image gave 75% or 112.5% white
       at a full and half-density seam. Blend weights summing to one instead
       gave 50% at a seam between two full-density tiles.
     - serious
     - The four blend weights of a pixel sum to exactly 65536, and the slice
       gives an outside tap's weight to the nearest tap inside the tile.
     - ``+test=edges`` (white across mixed-density seams must give 1023), and
       the weight and white cases in ``tests/model/``.
   * - R3
     - Nothing marked mesh words as loaded. A late MESH let the walker take row
       r as the lower corners of display row r + 1, giving wrong pixels with no
       error or a wait forever, and the first frame after reset read
       uninitialized SRAM.
     - serious
     - The walker tracks loaded vertices per buffer, row and frame, cleared by
       reset, and waits for all four corners. MESH beats are held until the
       vertices they overwrite are no longer needed.
     - ``+test=mesh_late`` (MESH as early and as late as allowed, the first
       frame included), and ``pool_pipeline.m``.
   * - R4
     - A RETIRE for display tile 0 of frame N + 1, arriving while the walker
       was on the last display tile of frame N, counted as finished. Its tiles
       were freed before use and the stream hung.
     - serious
     - A RETIRE carries the frame of the latest FRAME and frees its tiles only
       once the walker has finished that display tile of that frame. A FRAME
       waits until every RETIRE ahead of it has been carried out.
     - ``+test=frames`` (the second FRAME arrives while the walker is on the
       first frame's last display tile), and the frame tags in
       ``pool_messages.m``.
   * - R5
     - A footprint across the source frame's edge named tile -1, which is
       never sent, so the walker waited forever. The plan defined no result
       there.
     - serious
     - Source positions are clamped to the outermost pixel centres, and a
       neighbour outside the source's tiles gets zero weight and is not looked
       up. Texels past the image inside the last tile column or row still take
       weight at half and quarter density when the source size is not a
       multiple of 16, and their content is the back-end's.
     - ``+test=edges`` (the source frame's edges and corners), and the clamp
       cases in ``tests/model/``.
   * - R6
     - With the four-entry egress queue, one cycle of low ``pix_tready`` cost
       three beats, so a stall one cycle in 20 gave 0.85, below the panels'
       0.875.
     - serious
     - A six-entry egress queue whose ready is high while at most three
       entries are full, so a one-cycle stall costs one beat.
     - ``+test=workload`` (``pix_tready`` low one cycle in 20, pixel rate
       against 0.9), and ``+test=stalls``.
   * - M1
     - Found by the protocol models. Frame 1's last RETIREs were still queued
       when the walker started frame 2, so frame 1's descriptor of a tile
       that frame 2 sends again with new texels was still valid, and the
       first pixels of frame 2 read the old copy.
     - serious
     - A FRAME waits until the retire queue is empty and its last clear has
       been sent, so the walker never starts a frame while descriptors of the
       previous one are valid.
     - ``+test=frames`` (case ``frame_resend``), which failed before the fix.
   * - M2
     - Found by the protocol models. A RETIRE carried out while a re-sent copy
       of its tile was resident but not yet published freed the new copy.
     - serious
     - The head of the retire queue waits while a tile it names is resident
       but unpublished.
     - ``+test=stalls`` (case ``retire_unpublished``) and ``+test=error_deadlock``
       (case ``retire_before_tile``).
