Flow runs
=========

Each flow run lives in ``build/flow/RUN/`` and has a record in this folder.
Timing is placed timing with ideal clocks and estimated parasitics, func mode,
setup at SS and hold at FF, until a run reaches the clock tree. Overflow is
from a global-route probe of the placed database. Area is the standard-cell
area after placement, macros aside.

======  ===============  =========  ===========  =========  ========  ====  ==========  ==========
Run     Stage reached    WNS (ps)   TNS (ps)     Hold (ps)  Overflow  DRC   Area (um2)  Record
======  ===============  =========  ===========  =========  ========  ====  ==========  ==========
r1      register clone   -157.5     -984.4       -16.5      0         -     9,958.6     flow_r1
r2      register clone   -185.3     -1242.8      -16.7      0         -     8,361.9     flow_r2
r3      register clone   -185.3     -1242.8      -16.7      -         -     8,361.9     flow_r2
main    register clone   120.1      0.0          -16.9      -         -     8,299.9     flow_main
main    global route     68.7       0.0          2.4        0         -     -           flow_main_backend
main    detailed route   -          -            -          0         0     -           flow_main_route
======  ===============  =========  ===========  =========  ========  ====  ==========  ==========
