Perentie-TBR
============

Perentie-TBR is the foveated tile pool and warp-resolve engine of the headset
GPU, built in ASAP7 for 1.08 GHz. It keeps rendered tiles for both eyes in 36
SRAM macros across four pool slices and a resolve engine, and sends one pixel
per eye a cycle to the display write-back path.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Document
     - Contents
   * - `Design plan <plan.rst>`_
     - Data flow, pipeline, partitions, floorplan, clocking, power, scan, and
       the sizes and margins behind them.
   * - `Interface specification <interface.rst>`_
     - Everything seen at the ports and registers, and the exact arithmetic.
       It is the authority where documents differ.
   * - `Integration notes <integration.rst>`_
     - Clocks, resets, port budgets, power and scan for the SoC, the
       back-end's obligations, and the hand-off views.
   * - `Design review <design_review.rst>`_
     - The review of the plan, with the fix and the coverage of each finding.
