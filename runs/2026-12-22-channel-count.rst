Channel count after the first synthesis
=======================================

The plan sized the chip at about 31,000 cells with twelve channels and allowed 8 to 16 channels
after trial synthesis. The first synthesis of the full RTL at twelve channels gave far more:

.. list-table::
   :header-rows: 1

   * - NUM_CHANNELS
     - cells
     - registers
     - area (cells and macros)
     - source
   * - 12
     - 81,349
     - 13,695
     - 2,984,271 um2 (pads included)
     - the flow's synthesis of ``paprika_trk``
   * - 8
     - 62,452
     - 10,223
     - 1,629,602 um2 (core only, no pads)
     - synthesis of ``trk_core`` alone with the same library and period

Each channel costs about 4,700 cells and 645 registers. The registers that the interface needs
set the size: six 18-bit accumulators and their 108-bit dump register, the 124-bit measurement
snapshot, active and pending carrier and code rates (128 bits), the NCO phases and counts, and
about 118 bits of channel settings in ``host_regs`` with their read mux. The plan counted
7,000 registers for the whole chip, and twelve channels alone need about 7,700.

We set ``NUM_CHANNELS`` to 8, the value nearest 31,000 cells within the allowed range. Nothing
was cut from a channel to reach the count, and nothing was added. N_min follows as 24 samples.
The cell count at eight channels stays about twice the plan's estimate, which the floorplan
absorbs by sizing the core from the synthesized area at 52% utilization.
