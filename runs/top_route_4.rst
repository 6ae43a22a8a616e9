.. ----------------------------------------------------------------------------
.. top_route_4.rst  The top from synthesis on bank_r7
.. ----------------------------------------------------------------------------

==========================================
Top level from synthesis, top_t24
==========================================

The build folder of ``top_t23`` was lost with its machine before its
detailed route had finished, so that pass has no route, ECO or sign-off run
(``runs/top_route_3.rst``). ``top_t24`` takes the frozen RTL (258aa3a) of
the top through every stage with ``make top-final`` at commit da7ac9a, on
the views of ``bank_r7`` (``runs/bank_route_3.rst``), which ``make`` built
from the committed files in the same build folder. Against ``top_t23`` the
tree stage builds the four partition clock pin drivers at ``BUFx16f``
(commit 65ce9e2); the partition views are those of ``bank_r7``. Timing is at
SS with 5% derate and 25 ps uncertainty, hold at FF, propagated clocks from
the tree on; the figures are the flow's own. Fourteen threads.

Stages to global route
======================

==================  ========  ==========  =========  =========================================
Stage               WNS (ps)  TNS (ns)    Hold (ps)  Note
==================  ========  ==========  =========  =========================================
synthesis                                            50,493 cells, as ``top_t23``
global place        -261.6    -43.1       -17.5      before repair
repaired            -214.1    -0.64       -17.5      62,062 cells; 1,059 s with the stage
detail place        -208.6    -0.70       -17.4
stitch              -64.5     -1.00       -13.4      62,780 cells
clock tree          -365.2    -45.5       -52.2      before repair; 566 input buffers moved to
                                                     the rows nearest their pins
repaired            -60.7     -6.07       6.4        69,389 cells; 736 s with the stage
global route        -71.2     -5.87       5.1        before repair; 1,603,123 um
repaired            -63.5     -2.66       7.2        69,887 cells; 4,639 s with the stage
==================  ========  ==========  =========  =========================================

The trunk's report at the tree stage (placement parasitics, the partitions'
slow views): the level's 7,745 registers at 451.6 to 533.7 ps, 481.8 ps on
average; the four partitions' registers at 455.7 to 533.2 ps, 9.9 to
15.4 ps behind that average. Against ``top_t23`` the tree stage ended
14.8 ps better (-60.7 against -75.5 ps) and global route before repair
9.4 ps better (-71.2 against -80.6 ps). The worst path at global route is
again the pop loop of lane queue 2's head into ``u_steering/free[2][3]``.

After global route's repair the worst path is still that loop (-63.5 ps,
``top_t23`` -66.0 ps) and TNS is -2.66 ns against -4.23 ns; hold is +7.2 ps.
The routes of the stage assign layers by wire resistance and end with no
overflow (the stage stops on any): M2 27.2%, M3 21.0%, M4 23.5%, M5 11.8%,
M6 23.9% and M7 5.0% of their tracks in the first route. Each route's
congestion report names one gcell edge at x = 344.9 um, y = 114.6 um, at
22 wires against a capacity of 21, among spine nets of the pool and the
fill path.

Detailed routing
================

Fourteen threads, the committed 64 passes, from 17:57 on the machine's
clock, with nothing else large beside it (the top's route has peaked at
33 to 37 GB).
After the first pass, 31 minutes in: 35,554 violations (``top_t23``
37,362), peak 33.3 GB. The route, the ECO, fill, GDS and the sign-off run
of ``top_t24`` were not finished when this record was written; ``make``
resumes from the last saved stage.

The routed ECO of the next stage runs the router over the whole level again
(``runs/bank_route_3.rst``), which on the top has taken about as long as
the route itself.
