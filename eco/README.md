# Metal-only fix of release 1.2

eco/mcast_floor holds the scripts, the RTL patch and the sign-off configuration of release 1.2's fix: the floor of 3 on multicast_threshold, made in metal and vias with spare cells on release 1.1's routed top (runs/mcast_floor.rst).
They run at commit `669c421`, whose make has the fix stage and keeps the configuration as signoff/etm_top_mcast_floor.toml: `git checkout 669c421 && make release` builds release 1.2 with them.

Main's make and CI do not call them, since main's RTL holds the floor and main's top is laid out from it.
