Synthesis of every level at full size
=====================================

Each level was synthesized at the SS corner with RVT first, LVT and SLVT
allowed, and every register of the RTL kept under its own name. The figures
come from the clean-checkout CI run of commit ``2a1b15f`` (``make ci``, which
synthesizes each level on its way to the early sign-off checks).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Limit ``cells``
     - Cells
     - Registers
     - Without buffers, ties and inverters
     - SLVT
     - Slack, layout estimate
   * - ``hbp_lane`` (``BUNDLE_SLOTS`` 64)
     - 20,000
     - 40,000
     - 34,700
     - 15,516
     - 30,428
     - 1.4%
     - met, 0 ps to spare
   * - ``hbp_sched``
     - 18,000
     - 36,000
     - 11,412
     - 3,363
     - 9,270
     - 5.3%
     - met, 3 ps to spare
   * - ``hbp_slice`` (own logic)
     - 16,000
     - 32,000
     - 20,798
     - 6,017
     - 14,844
     - 0.4%
     - met, 3 ps to spare

The slice comes to 4 x 34,700 + 11,412 + 20,798 = 171,010 cells before
placement, against about 114,000 planned.

Lane size
---------

The lane is 74% over its estimate. Its queue table holds 7,800 registers, of
which 5,632 are the packet-end lists (64 queues x 11 entries x 8 bits), and
that table alone is about 15,000 cells. The staging write buffers, four rows
per bank, add about 2,300. Every register also costs an inverter, because the
scan-swappable flop of the kit has only an inverted output and synthesis
keeps registers at the RTL's polarity.

``BUNDLE_SLOTS`` cannot bring the lane nearer its estimate. The reference
model's lane simulation shows the 64-queue round-robin case failing below
64 slots (759 segments per 1,000 cycles with 63 slots for one-byte segments,
60 with 32), and the per-queue state, which dominates the size, does not
depend on the slot count. ``BUNDLE_SLOTS`` therefore stays at 64, and the
planned lane size is corrected to about 35,000 cells, under the limit of
40,000. The scheduler is 37% under its estimate, and the top's own logic 30%
over, mostly in the crossbar's 5,541 registers and their inverters.

Not run: a synthesis with fewer slots at the top level, since the model
already rules it out.
