views-1: hand-off views and their read-back
===========================================

``make views`` wrote the hand-off views from the ECO layout of signoff-3 (commit 98500d9, the same netlist and layout as the later commits), with the view scripts of commit c516aa8, in 39 seconds. Each Liberty view and its SPEF came from a session with one corner loaded. The read-back then read every view once, in one session, as the encoder core would, and passed all 20 checks:

::

    PASS lef_pins: 295 bits, 0 differences
    PASS lef_supply: VDD (POWER) 41 shapes on M7, 0.032 um wide, every 5.376 um from 3.712 um; VSS (GROUND) 41 shapes on M7, 0.032 um wide, every 5.376 um from 3.520 um
    PASS lef_top_layer: 1541 shapes, 0 above M7
    PASS lef_reserved_tracks: 1152 reserved tracks every 0.192 um from 0.016 um, 0 closed; OBS blocks 100.00% of M7 elsewhere (at least 99%)
    PASS lef_pin_sides: 295 signal pins, 0 off their die edge or its layer direction
    PASS lib_slow: 295 bits, 0 differences; 269 with arcs, 0 on the wrong clock, 26 without; estimate note present
    PASS netlist_ports: 295 bits, 0 differences; 11926 scan flops
    PASS spef_fast: design 'sru', ports 295 bits, 0 differences, nets follow, complete
    PASS gds_top: top cells sru (221.184 x 146.880 um)
    PASS wrapper_link: 1 instance of sru, 295 ports, 0 port bits not on a pin of their name
    PASS sdc_func: clk 943 ps, axi_clk 1886 ps, scan_en at 0, 4 exceptions, loads on 117 of 117 outputs, 580 port delays as budgeted, 0 faults
    check_views: 20 checks, 0 failed

The 26 port bits without a timing arc are ``scan_en``, ``scan_in``, the unused top bits of the stream words, the unused low bits of the AXI addresses and the constant AXI responses and write-data bits, which the functional views leave untimed.

The same check on a copy of the views with ``PIN rec_valid`` removed from the abstract and ``res_ready`` renamed in the fast Liberty view failed, as it must (``make views-check``):

::

    FAIL lef_pins: 294 bits, 1 differences: rec_valid missing
    FAIL lib_fast: read with 12 warnings, first [WARNING STA-1110] cell sru_slow/sru port res_ready not found in cell sru_fast/sru.; 295 bits, 2 differences: res_ready missing, res_rdy not in the RTL; ...
    FAIL wrapper_link: 1 instance of sru, 295 ports, 1 port bits not on a pin of their name: rec_valid
    check_views: 20 checks, 3 failed
    FAIL read-back: no passing verdict

An earlier copy with a port budget changed in the functional SDC failed ``sdc_func`` the same way, and copies without the GDS, without one SPEF, or with no timer installed failed too.

The first version of the check also timed the wrapper, with all three views loaded in one session as scenes, and reported these lines as information:

::

    INFO timing func_fast hold: 2 path groups, worst slack -24.2 ps at s_axi_bvalid
    INFO timing shift_fast hold: 2 path groups, worst slack -20.8 ps at scan_out[7]

Sign-off on the block's own constraints reads +61.5 ps of output hold at ``s_axi_bvalid`` at FF (runs/excerpts/signoff-4.txt), so we timed the fast view alone: the path from ``axi_clk`` to ``s_axi_bvalid`` arrives at 78.5 ps and meets hold by +70.5 ps. With several views loaded, one corner's clock-to-output stood in for another's, the trap that makes the flow write each view in a session of its own. The timing moved out of the read-back into ``make views-timing``, one view to a session (scripts/time_views.tcl, commit d6f6183), which gives on the same views:

::

    TIMING func slow setup: worst slack 125.9 ps at u_sru/src_valid
    TIMING func fast hold: worst slack 17.7 ps at u_sru/s_axi_awaddr[5]
    TIMING shift fast hold: worst slack 73.0 ps at scan_out[7]

All twelve mode and corner pairs meet setup and hold. These are estimates, with ideal clocks at the wrapper's ports and typical-only SRAM views. The script fails when a view is missing (``FAIL timing func fast: STA-0340`` with the functional SDC removed).

Not checked: whether the core's router can land V7 cuts on the supply pins inside the M7 obstruction strips, the GDS beyond its top cell and outline, and the SPEF files beyond their headers and ports.
