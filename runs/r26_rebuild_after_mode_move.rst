r26: releases 1.0 to 1.3 rebuilt after the constraint and configuration changes
================================================================================

A clean clone of commit 4c379b3 with an empty build folder ran ``make final``,
``make eco1``, ``make VARIANT=compact final`` and ``make VARIANT=low_power
final`` at 4 layout threads. That commit puts the word period into one
variable of ``constraints/func.sdc`` (1,000 ps unless a file read first sets
it), makes synthesis read its constraint files joined into one, and moves the
modes and the ADC macro entry from the common part of the sign-off
configurations into each configuration (finding V4). The configurations only
reach sign-off, so the layouts test the first two changes.

Every released layout came out byte for byte as in the release run r23:

.. list-table::
   :header-rows: 1

   * - Release
     - Synthesis netlist
     - ``6_final.def``
     - ``6_final.v``
   * - 1.0
     - identical
     - identical
     - identical
   * - 1.1
     - (the ECO's netlist)
     - identical
     - identical
   * - 1.2
     - (the ECO's netlist)
     - identical
     - identical
   * - 1.3
     - identical
     - identical
     - identical

A ``make signoff`` of the same clone was started first and stopped during
the 1.0 sign-off, to leave the machine to the 1.1 GHz grade's sign-off (r25);
the re-sign-off of 1.0 to 1.3 with the moved entries is in the release run.
