Detailed routing at the hold files and the bank pairs
=====================================================

The first detailed route (run ``route_a``) stopped with 678 violations,
653 of them on one column at x = 47.09 um, the west edge of the hold files
H0 and H1, where their pins face the lanes. Of those on M4, 338 were metal
spacing, 150 shorts and 98 end-of-line keep-outs, each between a signal pin
and a supply rail of the macro, as in this marker of the violation report:

.. code-block:: text

   violation type: Lef58EolKeepOut
       srcs: net:_013424_ net:VDD
       bbox = (47.1360, 1.5840) - (47.1610, 1.5840) on Layer M4

The M4 supply rails of ``fakeregfile_128x64`` start 48 nm inside the macro
edge, only 24 nm behind its signal pins (in ``fakeregfile_64x64`` it is
96 nm). A via dropped on such a pin has an enclosure that reaches into the
end-of-line keep-out of the rail next to it, and every pin next to a rail
broke the rule. The fix, in the global-route hook, finds each macro whose
rails start closer than one M4 pitch behind its pins and puts a V4 routing
obstruction over that pin column. Those pins are then reached on M4 from
outside the macro. The obstruction is removed before the final DEF is
written. The same rule also catches the three fakeram macros, which routed
cleanly either way.

With that obstruction alone (a scratch route of the same database), 18
violations were left: spacing on M1 to M3 at x = 133.10, 165.12 and 197.14 um,
where neighbouring bank pairs stood back to back only 10 nm apart, because
the pair pitch had been rounded up to the site grid. The macro script now
keeps four sites (0.216 um) between the pairs.

====================================  ========  ========  ========
Run                                   route_a   scratch   route_b
====================================  ========  ========  ========
V4 obstruction at the macro pins      no        yes       yes
gap between bank pairs (um)           0.010     0.010     0.216
violations after detailed routing     678       18        0
====================================  ========  ========  ========
