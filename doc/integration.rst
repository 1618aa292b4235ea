Integration notes
=================

``ppmrx`` is one flat hard block in IHP SG13G2. These notes give what chip integration needs beyond the ports and registers of ``doc/interface.rst``. The block is not signed off yet; the README says what is open.

Outline and pins
----------------

- The die is 3171.36 x 1992.06 um (6.318 mm2), long side east-west, from placement run P9.
- Front-end bins, ``clk``, ``rst_n`` and the scan pins sit on the south edge, near its centre.
- The decoder link sits on the north edge, near its centre.
- The register port sits on the west edge, north part.
- ``fb_in_*`` and ``fb_rst_n`` enter on the west edge and ``fb_out_*`` leaves on the east edge at the same height, so the chip's frame bus runs straight through.
- Signal pins use Metal1 to Metal5. Nothing of the block's signals runs above Metal5.

Power
-----

- The grid uses Metal5, TopMetal1 and TopMetal2. Supply enters only at five VDD and five VSS taps on TopMetal2: three pairs at the quarter points of the north edge and two at the third points of the south edge, VDD and VSS side by side.
- The chip's TopMetal2 grid must land on those taps. The IR-drop limit of 2% at 1.25 times peak power is the block's own share; the chip grid's drop adds to it.

Clocks and resets
-----------------

- ``clk`` is 150 MHz and ``reg_clk`` 20 MHz, asynchronous to each other. In scan shift both run at 25 MHz.
- The three resets are asserted asynchronously and released through synchronizers inside the block; their minimum lengths are in ``doc/interface.rst``.
- The frame bus has its own reset, ``fb_rst_n``, so a receiver reset never drops a frame.

Timing at the boundary
----------------------

- Port budgets count from the mean clock arrival at the port registers: input 2.7 ns on ``fe_*``, 3.6 ns on ``fb_in_*``, 3.0 ns on ``dec_ready``, 25 ns on ``reg_*``; output 3.0 ns on ``dec_*``, 3.6 ns on ``fb_out_*``, 25 ns on ``reg_*``. In scan shift every port has 16 ns.
- Ports are timed as driven by sg13g2_buf_2 into 20 fF.
- The constraints are ``constraints/ppmrx_func.sdc`` and ``constraints/ppmrx_shift.sdc``.

Test
----

- 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. Chain 15 holds the ``reg_clk`` flops and the others the ``clk`` flops.
- ``test_mode`` opens every clock gate and bypasses the reset synchronizers; ``scan_en`` selects shift. Both are 0 in functional mode.
- The SRAMs' BIST pins are tied off inside their wrappers, so memory test runs through the functional paths.

Views
-----

GDS, LEF, Liberty, netlist and SPEF are not produced yet, because the block has not been routed.
