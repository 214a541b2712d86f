.. ---------------------------------------------------------------------------
.. index.rst  Sinope-XCOR documents
.. ---------------------------------------------------------------------------

=====================================
Sinope-XCOR documents
=====================================

Sinope-XCOR is the two-channel burst cross-correlator of a LEO satellite
positioning receiver, built in IHP SG13G2. Its documents are listed below.

===========================================================  ===============================================
Document                                                     Content
===========================================================  ===============================================
`Sinope-XCOR specification <spec.html>`_                     function, formats, schedule, clocks, floorplan
                                                             and budgets
`Sinope-XCOR interface <interface.html>`_                    ports, registers and their behaviour
`Sinope-XCOR microarchitecture <microarchitecture.html>`_    signals between the units, number formats and
                                                             fixed latencies
`Sinope-XCOR design review <design_review.html>`_            review findings and the tests that cover them
`Sinope-XCOR integration notes <integration.html>`_          pins, clocks, resets, supplies and views for
                                                             the chip team
`Sinope-XCOR verification <verification.html>`_              testbench runs, own checks, mutants and known
                                                             weaknesses
===========================================================  ===============================================
