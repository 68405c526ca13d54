Run 10: ECO on run 6's routed database with extracted parasitics
================================================================

Run 10 runs the routed-database ECO stages (``make route_eco``, commits
5f20dc7 and 06ccd7b) on a copy of run 6's detailed route, with 4 threads for
the repair sessions and 6 for the router. Extraction with the kit's rules
reproduced run 6's sign-off figures (-210.63 ps setup at SS, -3.09 ps hold at
FF on 9 endpoints).

The hold repair at FF with a 10 ps margin added 206 buffers and touched 411
nets in 213 s, 64 s of it extraction::

   route eco: fast corner, routed, extracted
   route eco: 0 setup and 9 hold endpoints fail, 30 pins over the slew limit, 0 over the capacitance limit
   route eco: 206 cells added or resized, 209 reconnected, 0 removed, 411 nets touched
   route eco: fast corner, after the repairs, estimated on the changed nets
   route eco: 0 setup and 0 hold endpoints fail, 30 pins over the slew limit, 0 over the capacitance limit

A first version that repaired setup in the same session (worst 2% of the
failing endpoints, two passes) took the estimate from -210.6 to -176.0 ps and
-148.9 to -100.8 ns in about 23 minutes, with 425 cells resized (416 of them to
a faster threshold voltage).

Routing the changed nets is where the stage stands. Routed in the session that
had extracted and repaired, with guides on the changed nets only, the router
reached 4.26 million violations at 80% of its first iteration and was stopped;
in a fresh session that reads the repaired database it went 692, 112 and 95
over its first three iterations, against run 6's 53 in the hot spot, and the
session ended there without a message while the machine was short of memory.
The stages are therefore not in the chain of ``make signoff``; ``finish``
reads the detailed route.
