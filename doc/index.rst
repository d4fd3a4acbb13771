frymburk-rtr
============

frymburk-rtr is an eight-port ECC-coded crossbar router for the network chip
of a radiation-tolerant spacecraft, built on IHP SG13G2 at 133 MHz. Flits
are SEC-DED codewords that the router checks but never corrects, each input
buffers 128 flits per virtual channel in SRAM, and two switch allocators run
in lockstep.

Start with the :doc:`specification` for the design, and use the
:doc:`interface` page to drive and check the router from its pins.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   models
   checks
   runs
