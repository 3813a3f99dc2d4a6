==========
BookCache
==========

BookCache is the order-book engine block of the market-data chip, built
flat in ASAP7 at 800 MHz. It is described by four documents.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - document
     - contents
   * - BookCache specification
     - function, tier rules, pipeline, reset, clocks and test, floorplan,
       clock tree, power, verification and targets
   * - BookCache interface
     - ports, formats, handshake, latency and the outcome where requests
       meet
   * - BookCache integration
     - port budgets, clocking, reset, scan and power hookup, outlines and
       hand-off views
   * - BookCache design review
     - the review findings, their fixes and the runs that cover them
