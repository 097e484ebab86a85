Functional c: spares beside their inputs
========================================

Run c placed each new gate by the gate that drives its inputs, so that one
new net runs north instead of two or three. The OA21 and the AO21 moved to
cluster c104 (28.3, 6.1 um), beside the wdata[18:13] gates.

================  ==============  ==============
Outline           Masks changed   Held
================  ==============  ==============
Base              M1 to M6        V6 to V9
Reshape           M1 to M7        V7 to V9
================  ==============  ==============

The reshape still took M7, now for lo_new's run north at x = 27.9 um. With
the global routes allowed up to M5 the router did the same, so the guide
was not the cause.

A second variant dropped the OA21: the AND3 that builds lo_old reads
wdata[14] on its wdata[13] pin, so its own net becomes lo_new and keeps
its route north to the floor NAND2. Both outlines then changed M1 to M6
only and held V6 to V9, but wdata[14]'s long net was rerouted, with its
1.1 shapes on M5 and M6.
