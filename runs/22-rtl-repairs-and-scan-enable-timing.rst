RTL repairs, scan_en timed in shift mode, and the partitions rebuilt
===================================================================

Runs: every partition of both revisions placed and routed from synthesis in a
clean checkout with an empty build folder, on a new machine, with the RTL of
1978699 and the constraints of 05fb460; then, with the partitions' scan_en
budget of 7da69d1, the same four from the floorplan again, each stage kept
where its inputs' content had not changed; sign-off of each (recorded). The
top was not placed or routed on this RTL.

Three RTL faults
----------------

**Deadlock error under a long output stall.** With ``pix_tready`` low for
1,100 cycles or more from 25 to 27 pixels before the end of a display row (26
to 28 on the final drop, whose issue loop is a stage longer), the last pixels
of the row's last display tile waited in the issue stages for output credits,
the walker's corner fetch for the next display tile waited for the next
vertex row, and the ingress held that row's MESH beat until the display tile
was finished. The walker's ``vertex_waiting`` was high as soon as its own
pixel register was empty, so the command unit counted both waits and set the
deadlock bit, and the frame stopped. Fix (1978699): the resolve engine
reports a vertex wait only while no pixel is left in stages C, G and I of the
issue control (``stages_occupied``). A wait behind pixels that hold for
credits is the output's back-pressure.

**A FRAME that waits in the ingress took later register writes.** The command
unit copied the configuration registers when the FRAME left the command
register, which can be a whole frame after the port took the beat. Fix: the
ingress buffer puts SRC_WIDTH, SRC_HEIGHT, DST_TILES_X and DST_TILES_Y into
bits 39:0 of a FRAME beat's data, which are otherwise unused, as the port
takes it, and the command unit loads the frame's configuration from there.

**A vertex row sent again from column 0 raised no error.** The column check
passed every beat with x = 0. Fix: a beat of the row open in its buffer must
have the next column, x = 0 included, and any other beat must have x = 0, as
the reference model has it.

The testbench's new cases (4992a8d) were run on the RTL before the fix
(05fb460, the new bench files copied in) and after it, at both revisions,
with ``signoff run --only lock,design,bench``:

.. list-table::
   :header-rows: 1

   * - Run, case
     - Before the fix
     - After
   * - ``stalls``, stall_row_end (twice, 1,500-cycle stalls 25 to 28 pixels
       before the end of display rows 0 and 1)
     - ``BENCH FAIL STATUS 0014 after a stall of pix_tready with 27 pixels of
       display row 0 left`` (base and final)
     - pass
   * - ``frames``, frame_sample (SRC_WIDTH 36 for frame B, 41 written once
       B's FRAME is taken)
     - ``BENCH FAIL pixel 2052 (display tile 8, x 4 y 0)`` (base; final at
       the same pixel)
     - pass
   * - ``error_framing``, error_mesh_repeat and error_mesh_resend
     - ``BENCH FAIL no stream error in STATUS`` (base and final)
     - pass

Sign-off allows twelve runs, so each case is played at the end of an existing
run, and each also stands as a ``+test`` run of its own. The whole bench
passes at both revisions after the fix (16 of 16 items), and the four-state
run on the RTL passes at both (54 of 54 checks).

scan_en timed in shift mode
---------------------------

Every level's shift constraints held scan_en at 1 and the functional ones at
0, so no path from scan_en was timed. Shift mode now holds only ``scan_mode``
(at the top) and times scan_en at the 10 ns shift period, and the partitions'
timing views carry scan_en's setup and hold arcs for the top (05fb460).

On the first build the slices passed with it (scan_en to a scan enable,
setup +1.23 ns at SS on the base), but the resolve engine's final drop
missed after its first repair round, in the flow's own report and in a
session of ours on the same database:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: g_blend[1].u_blend.g_channel[3].u_first.sum_row[16]$_DFF_P_/SE
                         7500.0 7866.4 ^ input external delay
         52   61.3  172.2  180.3 8127.7 ^ place4191/Y (BUFx5_ASAP7_75t_L)
         ...  (20 buffers in a chain, 50 to 60 loads each)
        35   41.1  181.3  116.7 10464.5 ^ place4172/Y (BUFx3_ASAP7_75t_L)
                                10492.6   data arrival time
                                -269.8   slack (VIOLATED)

The partitions gave every input the registered ports' budget, three quarters
of the period outside. scan_en has no register: it reaches 7,400 scan enables
through a buffer tree that takes 2.6 ns here. The top takes the SoC's 2 ns and
its own distribution, so the partitions now give scan_en half the period
(7da69d1); on the same database the path then had 2.23 ns of slack.
Functional timing is unchanged, since scan_en is held low there and the flow
times no setup from it. The change reached every partition's keys from the
floorplan on; placement, tree and global routing gave the same databases for
the resolve engine, which kept its detailed routing, while the slices'
trees differed (the tree stage does not repeat) and both were routed again.

The resolve engine's first detailed route of the base was stopped by the
kernel for lack of memory (14 GB, with four partition runs side by side) and
was run again.

Results
-------

Sign-off of the four rebuilt partitions (recorded, 1d6b054), each **SIGNOFF
PASS**, 28 checks passed:

.. list-table::
   :header-rows: 1

   * - Partition
     - Setup (ps)
     - Hold SS / FF (ps)
     - Shift setup, shift hold (FF)
     - Port skew, clock slew (ps)
     - IR drop VDD / VSS
   * - ``pool_slice`` base (was +0.03 / +4.6)
     - +7.1
     - +30.5 / +10.5
     - +2.29 ns, +10.5 ps
     - 38.0, 39.9
     - 0.32% / 0.31%
   * - ``pool_slice`` final (was +21.1 / +8.0)
     - +20.2
     - +34.5 / +8.0
     - +2.29 ns, +8.0 ps
     - 24.5, 45.5
     - 0.30% / 0.32%
   * - ``resolve_engine`` base (was +7.9 / +10.4)
     - +5.8
     - +13.6 / +8.7
     - +2.15 ns (scan_en), +8.7 ps
     - 21.2, 46.2
     - 0.26% / 0.21%
   * - ``resolve_engine`` final (was +0.5 / +9.8)
     - +3.5
     - +17.7 / +9.4
     - +2.23 ns (scan_en), +9.4 ps
     - 24.2, 30.0
     - 0.26% / 0.21%

The first sign-off of the slices after the budget change failed its port
check alone (``input_delay/shift: scan_en: [0.02, 5] ns ... max at least
7.5``): the sign-off configurations held every partition input to three
quarters of the period. An entry of their own for scan_en, ahead of the
others, gives it half (c1432da), and the runs above pass with it. Scan shift
through every chain of the four routed netlists passes, with the lengths and
polarities of the integration notes. The views' mean clock arrivals at SS lie
within 21 ps of the integration notes' earlier figures (the resolve engine's
now 344.1 and 346.1 ps), and the notes give the new ones.

The slices' first build (scan_en at three quarters of the period) had also
passed, base +5.7 / +11.2 ps and final +20.6 / +8.0 ps (recorded at 197383a,
now superseded).

Not run on this RTL: the top (both revisions), and so flat timing, ``make
checks``, the scan-port proofs, the four-state run on netlists and
``check-sram-markers``; the partitions' hand-off views.
