Integration notes
=================

crinum-slc is delivered as one hard block, ``crinum_slc``, that sits between the channelizer and
the beam packetizer. Samples enter on the west edge, beams leave on the east edge and the
register port is on the south edge. Its outline and pin placement are given in
:doc:`specification`, section Floorplan, and the behaviour at its pins in :doc:`interface`. These
notes cover what the block needs from the chip and how to bring it up.

What the block needs
--------------------

Clocks
~~~~~~

``clk`` is the core clock at 117.6 MHz and ``reg_clk`` the control clock at 25 MHz, asynchronous
to it. In scan shift both run at 25 MHz. Each clock pin is timed as driven by ``sg13g2_buf_8``, so
the chip's clock network should deliver a buffer of at least that strength at the pin. The block
is timed with 0.25 ns of setup and 50 ps of hold uncertainty on each clock, which has to cover
the chip's jitter. The block builds its own trees from the two pins and presents one clock pin
per clock.

Stream
~~~~~~

The block is built with two MAC columns, so the channelizer may send a channel-sample at most
every 48 cycles (2.45 M/s), with the beat rules given in :doc:`interface`, section Sample stream.
The stream must also keep running whenever the block has to stop. ``CTRL.RUN`` acts only at frame
boundaries, so a halted stream leaves the block running, and ``STATUS.STOPPED`` never rises until
the stream resumes or a core reset stops the block.

Pin timing
~~~~~~~~~~

The block is timed against these budgets at the slow and fast corners with 5% OCV. Every minimum
delay is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 18 24

   * - Pins
     - Input delay
     - Output delay
     - Driver or load
     - Notes
   * - ``in_valid``, ``in_data``
     - 3.8 ns
     -
     - ``sg13g2_buf_4``
     - the channelizer sits next to the west edge
   * - ``out_valid``, ``out_data``
     -
     - 4.6 ns
     - 20 fF
     - the packetizer is across the die
   * - ``reg_*``
     - 16 ns
     - 16 ns
     - ``sg13g2_buf_4``, 10 fF
     - on ``reg_clk``
   * - ``rst_n``, ``scan_*``, ``test_mode``
     - 40% of the clock period
     - 40% of the clock period
     - ``sg13g2_buf_4``, 10 fF
     - 16 ns in scan shift

``scan_en`` and ``test_mode`` must be held low in functional operation.

Resets
~~~~~~

``rst_n`` is the core reset and must be the same reset that the channelizer sees, because the
block finds the frame alignment from the first beat after it. The channelizer must respect the
gap from ``rst_n`` rising to its first beat given in :doc:`interface`, section Sample stream, and
we expect the chip team to agree that rule with the channelizer's owner. ``reg_rst_n`` comes from
the control host's reset. Both may be asserted asynchronously, and each must meet the minimum
length in :doc:`interface`, section Resets. The block synchronizes their release itself.

Layers and power
~~~~~~~~~~~~~~~~

The block routes on Metal1 to TopMetal1, and TopMetal2 is left entirely to the chip. Its supply
pins are TopMetal1 straps, VDD and VSS in turn, that run the whole height of the die at a pitch of
76.8 um for each net. The chip feeds them from its TopMetal2 grid through vias along their
length. The block's static drop limit is counted from these straps, so the chip's own drop comes
on top of it.

The top's drop is measured with the least feed that any such grid gives: each full-height strap
fed only at its two ends, 5 um inside the die's north and south edges (82 points for each net,
listed under ``[power]`` in the top's sign-off configuration). A chip grid that meets the straps
there, or more often, gives less drop. ``scripts/feed_points.py`` writes the points from the
routed top and checks that the configuration still matches the straps.

Hand-off views
~~~~~~~~~~~~~~

The Makefile builds these views of ``crinum_slc``, and the same views of ``slc_partition``:

* GDS of the routed block
* LEF abstract
* Liberty timing models at the sign-off corners, slow (1.08 V, 125 °C) and fast (1.32 V,
  -40 °C)
* gate-level netlist
* SPEF of the routed block
* SDC for each mode (``func`` and ``shift``)

The approved-cell audit and the hold-buffer figure of each level come with them.

Bring-up
--------

Software talks to the block only through the register port. A first run goes like this:

1. Assert both resets for at least their minimum length and release them. The channelizer starts
   its stream after the required gap and keeps it going from then on.
2. Read ``ID`` and check that ``STATUS.STOPPED`` is 1.
3. Load the weights of every partition through the memory window while the block is stopped. A
   broadcast write loads the same word into all four partitions. Reading back is optional.
4. Write ``CFG`` and ``SOLVE.FLOOR``. The cancellation study used ``BEAM_SHIFT`` = 3,
   ``COEF_SHIFT`` = 0 and ``OUT_SHIFT`` = 4, which is a reasonable start (:doc:`study_cancellation`).
5. Clear the sticky bits by writing 0x1F to ``STATUS``.
6. Set ``CTRL.RUN``. Processing starts at the next frame boundary, and ``INTEGRATION`` bit 16 goes
   high.
7. Wait two integrations, 196,608 cycles or about 1.67 ms at the rated input. Integrations 0 and 1
   pass the science beams unchanged, and cancellation starts in integration 2 once the first solve
   has written its coefficients.
8. Watch ``STATUS``. ``OVERRUN`` points at the stream, ``SINGULAR`` and ``SATURATED`` at the scene
   or ``SOLVE.FLOOR``, and ``CLIPPED`` at the shifts in ``CFG``. ``SOLVE_CYCLES`` shows how close the
   solver runs to its deadline.

To change weights or settings later, clear ``CTRL.RUN``, wait for ``STATUS.STOPPED``, make the
changes and set ``RUN`` again. The block stops only at the start of the next frame, so the stream
must keep running while it stops, and ``STATUS.STOPPED`` stays 0 for as long as the stream is
halted. After the restart, integration 0 begins again and cancellation
returns two integrations later. A weight access or coefficient write while the block is not
stopped is refused and sets ``STATUS.REFUSED``, so software should check that bit after loading.
