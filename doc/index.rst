Marettimo documents
===================

Marettimo is the upstream traffic manager FPGA of a GPON OLT line card, an
LFE5U-85F in CABGA554. These documents describe it.

==============================================  ====================================================
Document                                        Contents
==============================================  ====================================================
Marettimo upstream traffic manager              the design: units, clocks, record formats, the
specification (``specification.rst``)           admission algorithm, resets, budgets and decisions
Marettimo ports and registers                   every pin, the SPI register bus, the register map
(``interface.rst``)                             and the outcome of requests that meet, and the
                                                I/O timing budgets
Design review table (``design_review.rst``)     faults found in the plan and the design, with their
                                                fixes and the tests that cover them
Marettimo bring-up and programming              power-up, resets, link training, the order of the
(``bringup.rst``)                               table writes, counters and interrupts
Top-level testbench                             the pin models, the reference model and the
(``../tests/top/README.rst``)                   scenarios
==============================================  ====================================================

The figures in ``figures/`` are made by ``make curves`` from the bit-exact
admission model, and ``runs/`` keeps the record of each run that decided
something.
