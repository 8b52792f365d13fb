Perentie-TBR integration notes
==============================

The headset SoC has one Perentie-TBR. It takes tiles and warp meshes from the
render back-end on a 128-bit AXI4-Stream at its north edge, and gives one pixel
per eye a beat to the display write-back path on a 64-bit AXI4-Stream at its
south edge. Configuration and status sit on the SoC's 8-bit register ring, and
clocks, resets, the ring and scan enter on the west edge. The die is
200.124 x 389.34 um.

Two revisions are delivered, the base and the final drop. They have the same
pins, outline and macro placement, and differ only in pixel values (the final
drop linearizes texels before filtering and re-encodes for the panel) and in
cell count. The ID register's low four bits read 0 on the base and 1 on the
final drop.

The interface specification is the authority for everything at the ports and
registers. These notes collect what the SoC has to provide and what it gets.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 1.08 GHz (0.925 ns)
     - Whole block except the ring node. Also the scan shift clock, at
       100 MHz at most.
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - Ring node only. While ``scan_mode`` is high the ring node runs on
       ``clk`` instead, so scan needs no ``ring_clk``; the block delays that
       ``clk`` branch so that the ring node is clocked level with the core
       registers in scan mode, and the ring ports are timed against that
       mean in shift mode.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Each partition builds its own tree from its ``clk`` pin, and writes its mean
register arrival (insertion delay from the pin) with its timing views. Its
constraints and its sign-off take every input pin, the clock pin too, as
driven by a ``BUFx8_ASAP7_75t_R``, the strongest driver that sign-off's port
check takes (the top drives each partition's clock pin with a
``BUFx12_ASAP7_75t_R`` two microns away); the views carry no driving cell,
since the top times its own drivers. The views' setup and hold constraints
are single values taken at a sharp input edge, so each data input of a view
carries a transition limit of 160 ps (``max_transition``), which the top's
repair and sign-off's electrical check hold it to: at that slew the first
buffer inside a partition takes up to 37 ps more at SS than at 10 ps, within
the quarter period that the partition keeps for its inputs. The views'
clock-to-output arcs read later at FF than flat timing of the same netlists
(8.4 ps, 3.5%, on the resolve engine's ``pix_data`` into the egress), so the
top's constraints give the partitions' data arcs an early derate of 0.90
wherever a partition is a view; a chip that times these views should do the
same. The
top gives each partition's pin a chain of delay buffers so that this mean
comes level with the top's own registers; port budgets at every level are
counted from the mean arrival, and each level's port registers are held
within 46.25 ps (5% of the period) of it. A partition's inputs are timed
with their earliest data 20 ps after its mean arrival: flat timing at FF of
the routed tops (RTL of 4a2648b) put the earliest data at any partition
input 21.6 ps (base, ``cfg_src_width[2]`` of ``u_resolve``) and 22.7 ps
(final drop, ``wr_valid`` of ``u_slice_0``) after that partition's mean,
behind the top's launching registers, scan ports and wires, and the top must
keep it at 20 ps or more. Mean arrivals of the
routed partitions, from their views (the views carry no port driver):

.. list-table::
   :header-rows: 1

   * - Level, revision (flow)
     - SS
     - TT
     - FF
   * - ``pool_slice``, base (7da69d1)
     - 307.9 ps
     - 221.7 ps
     - 171.5 ps
   * - ``pool_slice``, final drop (7da69d1)
     - 311.8 ps
     - 223.9 ps
     - 172.4 ps
   * - ``resolve_engine``, base (7da69d1)
     - 344.1 ps
     - 249.2 ps
     - 193.6 ps
   * - ``resolve_engine``, final drop (7da69d1)
     - 346.1 ps
     - 251.7 ps
     - 196.4 ps

The block's own insertion delay at its ``clk`` port, and the skew between its
port registers, come from the routed top. Sign-off puts the port registers'
mean clock arrival at SS at 545.0 ps after the ``clk`` pin on the base (RTL
of 4a2648b, flow of 2a8b37f with its seven repair rounds, on the partitions
above), each of its 386 port registers within 27.5 ps of it, and at 542.7 ps
on the final drop (same RTL and flow, with the hold buffer stage of
df470c0), each within 38.3 ps. At FF the means are 311.3 and 310.5 ps.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low. Each may be asserted
at any time without regard to its clock, and is released inside the block
through a two-stage synchronizer in its own domain. The flops reset on clock
edges, so a reset's clock must be running while the reset is asserted. While
``scan_mode`` is high both synchronizers are bypassed and the reset pins act
directly.

Either reset may be used alone:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Effect
     - What carries on
   * - core, ``rst_n``
     - ``tile_tready`` is low during reset and for two ``clk`` cycles after
       release, and ``pix_tvalid`` is low during reset. Pixels in flight,
       the pool, descriptors, retire queue, mesh rows and STATUS errors are
       cleared, and the configuration registers return to their reset
       values. After release the ingress accepts and discards beats until
       the first beat of a FRAME, so the block resumes at the back-end's
       next frame. Ring accesses to core
       registers are answered NOT_READY while the ring node sees the core
       in reset.
     - The ring keeps forwarding packets. The back-end need not be reset
       and may keep sending.
   * - ring, ``ring_rst_n``
     - The ring node drops any packet it holds, and ``ring_out_valid`` is
       low until two ``ring_clk`` cycles after release. ``ring_in_valid``
       must be low on the second ``ring_clk`` edge after release. An access to a core
       register that was under way gets no response. A write that the core
       has already carried out stands.
     - Tile and pixel traffic are not affected.

A stream error (see below) holds ``tile_tready`` low until ``rst_n``. The SoC
should watch STATUS and pulse ``rst_n`` to recover. The block then picks up the
back-end's next FRAME.

Port budgets
------------

Budgets are the part of the ``clk`` cycle that the SoC side takes, counted from
the mean arrival of the clock at the block's port registers. Every port is
timed with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load, and every output
comes from a flop.

.. list-table::
   :header-rows: 1
   :widths: 16 40 10 34

   * - Group
     - Ports
     - Edge
     - Budget
   * - tile stream
     - ``tile_tvalid``, ``tile_tready``, ``tile_tdata[127:0]``,
       ``tile_tuser[23:0]``, ``tile_tlast``
     - north
     - 415 ps in, ``tile_tready`` 415 ps out
   * - pixel stream
     - ``pix_tvalid``, ``pix_tready``, ``pix_tdata[63:0]``, ``pix_tuser[0]``,
       ``pix_tlast``
     - south
     - 370 ps out, ``pix_tready`` 370 ps in. The write-back logic must sit
       next to the south edge.
   * - ring
     - ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_out_data[7:0]``,
       ``ring_out_valid``
     - west
     - 5 ns in and out on ``ring_clk``
   * - clocks and resets
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - west
     - Resets are asynchronous inputs.
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - west
     - 2 ns in and out in shift. ``scan_mode`` and ``scan_en`` are held
       low in functional operation.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). The static IR-drop
limit of 2.5% per rail is measured from the bump sites: 0.4% inside each
partition and 2.1% in the top. Drop in the package and in the SoC's feed to the
bumps is not part of it.

Supply pins, grid and bumps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition carries its grid up to M6, and its supply pins are its M6 straps.
They run the full width of the partition in ``VSS``/``VDD`` pairs, 0.384 um apart
centre to centre, with one pair every 4.32 um. The top places a via array
at every crossing of those pins with its own M7 straps (cut pitch 0.078 um, which
the V6 spacing rule needs). Above the partitions the top owns M7, M8 and M9, and
M7 is also the only layer that the crossbar can use there.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 12 16 36

   * - Layer
     - Direction
     - Width
     - Spacing
     - Pitch per rail
     - Use
   * - M7
     - vertical
     - 0.544 um
     - 0.256 um
     - 10.8 um
     - joins to the partitions' M6 pins; 12% of the M7 tracks
   * - M8
     - horizontal
     - 2.0 um
     - 1.0 um
     - 6.0 um
     - power only
   * - M9
     - vertical
     - 2.0 um
     - 1.125 um
     - 6.25 um
     - power only, bump landing

The drop analysis takes a partition as one load, tied to the point of each M6
supply pin that lies on the partition's vertical centre line. All five
partitions share that line (x = 121.5 um on this die), so every partition's
current reaches the top there, through the nearest M7 vias and along the M6
pins. We therefore place the M7 and M9 patterns so that one ``VSS`` and ``VDD``
pair straddles the centre line (``VSS`` to the west), and M8 is as wide as the
rules allow (2 um straps need 1 um of spacing), so that the current can cross
to the centre line on M8 from every M9 strap. ``flow/pdn.tcl`` finds the centre
line from the placed partitions and stops if they are not in one column.

We assume the SoC brings each rail to bump sites on a 50 um pitch, the same
number of sites for both rails. The sites stand in four columns, at the centre
line and 50 um and 100 um west and 50 um east of it (x = 21.5, 71.5, 121.5 and
171.5 um). ``VDD`` sites are at y = 32.17 + 50k um and ``VSS`` sites at
y = 57.17 + 50k um for k = 0 to 6, 28 per rail, so the ``VSS`` sites are the
``VDD`` sites mirrored about the middle of the die. A site is a 16 um pad on
M9. Because the M9 pitch divides 50 um, every pad covers exactly two straps of
its own rail, and the analysis feeds the rail at points every 2 um along each of
those straps under the pad (16 points a site). The sites are listed under
``[power]`` in ``signoff/perentie_tbr.toml``, and an SoC that moves them must
run the check again.

The SRAM models carry no power, so the macros are taken at fixed figures. The
rest comes from the workload run on the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 14 20 26

   * - Item
     - Count
     - Assumed
     - Measured
   * - 1R1W macro (``fakeregfile_128x64``)
     - 32
     - 1.6 mW each, 51.2 mW
     -
   * - single-port macro (``fakeram_256x64``, ``fakeram7_64x28``)
     - 4
     - 0.9 mW each, 3.6 mW
     -
   * - logic, base revision
     -
     -
     -
   * - logic, final revision
     -
     -
     -

Scan
----

Scan is full scan with 16 chains. Shift runs with ``scan_mode`` and ``scan_en``
high, on the rising edge of ``clk`` at up to 100 MHz. The reset synchronizers
are the only flops left off the chains. ASAP7's scan flop has only an inverted
output, so a chain may invert. Each chain ends on a flop that the reset sets.
Outside test mode the top holds its own chains' ``scan_out[15:12]`` low (an AND
with ``scan_mode`` beside each pin); the partitions' ``scan_out[11:0]`` carry
their chains' last flops, which stayed known in the four-state run but whose
next state can read registers without reset. Lengths and
polarities come from the scan shift simulation of each level's routed netlist
(``make scan-sim SCAN_NETLIST=final``) in the runs of record; a chain that
inverts returns the complement of what was shifted in.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Chain
     - Where
     - Length (base / final)
     - Inverting (base / final)
   * - 0, 2, 4, 6
     - first chain of ``u_slice_0`` to ``u_slice_3``
     - 752 / 776
     - no / no
   * - 1, 3, 5, 7
     - second chain of ``u_slice_0`` to ``u_slice_3``
     - 751 / 775
     - yes / yes
   * - 8
     - ``u_resolve``
     - 1822 / 1853
     - no / yes
   * - 9 to 11
     - ``u_resolve``
     - 1821 / 1853
     - yes / yes
   * - 12
     - top core logic
     - 1834 / 1834
     - no / no
   * - 13
     - top core logic
     - 1834 / 1834
     - no / no
   * - 14
     - top core logic
     - 1833 / 1833
     - yes / yes
   * - 15
     - ring node (on ``clk`` through the test clock mux)
     - 153 / 153
     - yes / yes

What the back-end owes the block
--------------------------------

The block never deadlocks, and every sample reads the tile it names, only on a
well-formed stream as the interface specification defines it (section "A
well-formed stream"). In short:

* Each frame starts with a FRAME. Its commands follow grouped by display tile
  in the walker's raster order. A display tile's group holds the TILEs first
  sampled there, the MESH beats whose old vertices the previous display tile
  was the last to use, and the RETIREs of the tiles last sampled there.
* A tile is sent again for each display row that samples it and retired within
  that row.
* The tiles that are live at any display tile fit the pool under its lowest-first
  allocation, and no two of them share a descriptor entry
  ``(tx mod 8, ty mod 8)`` of one eye.
* Every tile that a pixel samples with non-zero weight is sent.

The block itself holds a FRAME while an earlier FRAME has not been started, so
the stream runs at most one frame ahead, and it holds a MESH beat until the
vertices it overwrites are no longer needed. A FRAME takes the configuration
registers as they stand when the port takes it, so later writes take effect
at the next frame. A full-density fovea needs a stream beat in nearly every cycle, so
the back-end must be able to send back to back there, or the pixel rate falls
with it.

When ``SRC_WIDTH`` or ``SRC_HEIGHT`` is not a multiple of 16, the last tile column
or row reaches past the image. At half and quarter density, pixels within half a
texel of that edge take part of their value from the first texel past it (up to
3/8 of the weight at quarter density with the default 3,240). The back-end
should fill such texels with copies of the edge texel.

Stream errors (a RETIRE outside the frame, a framing error, or the deadlock
timeout of 1,024 cycles) set a sticky STATUS bit and stop the stream until
``rst_n``.

Hand-off
--------

Each revision is handed over as a set, built from one checkout by
``make handoff REVISION=base`` or ``REVISION=final`` into
``build/handoff/REVISION/LEVEL``, with a manifest that names each file's
source and checksum and the sign-off verdict of its level:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - signed-off databases
     - The routed databases of the top and of both partitions.
   * - GDS
     - The block's layout. The 36 SRAMs are abstract macros with no layout
       of their own, and appear as empty cells to be replaced by the real
       memories.
   * - LEF
     - The block's abstract, and the abstracts of ``pool_slice`` and
       ``resolve_engine``.
   * - Liberty
     - The block's timing model at each sign-off corner (SS 0.63 V 100 C for
       setup, SS and FF for hold), and the same for each partition.
   * - netlist
     - The final scan-inserted Verilog netlist of each level.
   * - SPEF
     - Extracted parasitics of each level at each corner.
   * - SDC
     - The constraints of each level for ``func`` and ``shift``, written out
       whole from the routed database, with the port budgets' reference
       registers resolved.
   * - reports
     - Timing at every mode and corner, static IR drop per rail, and the
       power of the workload run.

Figures that rest on the abstract SRAMs
---------------------------------------

The three SRAM types are the kit's abstract macros. Their Liberty has one
typical view (0.7 V, 25 C) with flat values (50 ps setup and hold, 218 ps
clock to output) and no power. Their LEF is an abstract with all signal pins on
the left edge in M4, and they have no layout. The following figures are
therefore estimates and must be marked so wherever they are reported.

* Timing at the SRAM pins at SS and FF uses the typical view with a 10% derate,
  and the hold buffers and clock offsets are chosen from it.
* Macro power is the assumed 1.6 mW and 0.9 mW, and the block's power and IR
  drop rest on it.
* The outlines and utilization rest on the SRAMs' abstract area, pin positions
  and blockages.
* DRC and LVS see the SRAMs only as abstracts.

What was not checked
--------------------

* DRC at the top reads the SRAMs inside the partitions' GDS as empty cells,
  so the M4 pads of the vias onto the SRAMs' supply bars stand alone and
  break M4.W.3 (2,400 markers on the base, 2,280 on the final drop). Each
  partition's own DRC, which takes its SRAMs as their LEF pins, passes the
  same shapes. ``make check-sram-markers`` confirms that every such marker
  lies inside an SRAM footprint. The top is therefore not signed off on DRC.
* The kit has no antenna rules, and its LVS traces metal and vias to the
  cells' pins without extracting devices.
* Sign-off times the top on the partitions' Liberty views. Flat timing of
  all netlists with their own parasitics (``make flat-timing``) passes on
  both revisions, but it is the project's own script.
* Equivalence is proved with ``scan_en`` low. At the top's final drop, 7 of
  18,121 compare points (``ring_address[3]`` to ``ring_address[5]`` and four
  more) rest on 20,000 random cycles rather than a full proof.
* Power is taken from the workload run without cell delays, so glitch power
  is left out.
