Run r19: the lane enable ECO with every kept net's own wire given back after the route
=======================================================================================

Run r18's sign-off failed at 1,587 metal patches that the detailed router had added to 1,316 kept
nets (runs/r18_lane_enable_signoff.rst). r19 routes the same nets in the same zone, with
flow/scripts/eco_route.tcl at commit 1a314f0: each kept ordinary net routes with a copy of its
wire, and afterwards gets its own wire back unless the router changed its path shapes. The build
folder is r18's, so only the ECO stage, its threshold voltage swaps, fill, the final database
and the sign-off ran. 8 threads, nothing else running beside the stage.

The ECO stage
-------------

::

    lane enable: 137 cells added, 221 nets changed
    lane enable: 337 nets across new cells routed again
    lane enable: 443 boxes added to the route's zone
    eco route: routes 558 nets; keeps 28157 ordinary nets near them and 107166 special nets
    [INFO DRT-0199]   Number of violations = 4572.     (then 1831, 1777, 1741, 1730, 1730, 1730, 1730, 1730)
    eco route: 28154 ordinary kept nets given back their own wires (1316 of them had patches or other entries from the router); 3 keep the router's wire
    eco route: leaves 0 markers at routed nets or new cells, 1730 between kept nets and start cells alone, 0 routed shapes off the zone, 0 special nets beside them
    eco route: 135323 kept nets checked: 3 changed by the router: _058893_ _073007_ scan_enable_chain9_leaf_2_net
    [INFO ANT-0002] Found 0 net violations.
    elapsed 4695.78 s, peak 45198348 kB

The router's work is r18's, iteration for iteration, as the same inputs at 8 threads give. Of the
28,157 kept ordinary nets, 1,316 came back from the router with extra wire entries, the same
count as the nets with patches in r18's DEF, and got their own wires back; the three whose path
shapes the router changed keep its wire and count as routed (561 nets routed). The stage took
78 min (r18: 67) and peaked at 45.2 GB of the machine's 47 GB (r18: 44.7): the detached original
wires of the 28,157 ordinary nets are held beside the router's copies.

The swaps on the extracted wires are r18's: setup +5.73 ps before and +10.13 ps after 17 swaps,
and the hold check keeps hold at +2.7 ps at FF with no swap.

Sign-off
--------

``make signoff_toulonet_pud_lane_enable SIGNOFF_FLAGS=--record`` started at 07:40 UTC on this
database; its verdict is not recorded here yet.
