Runs
====

One row a run that decided something. Timing is the flow's own report at SS (setup) and FF
(hold), with 5% derates and 30 ps setup and 8 ps hold uncertainty; sign-off's figures are in
the records named in the last column. Cells leave out fill, tap and decap cells. Figures rest on
the kit's typical-only SRAM views, derated 10%, so they are estimates where a path touches a
macro.

================================  =========  ==============  ========  ========  ========  ========  =====  ========  ===========================
Run                               Level      Stage reached   WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Cells     Record
================================  =========  ==============  ========  ========  ========  ========  =====  ========  ===========================
first synthesis                   slice      synthesis       -208 e    -38,916   --        --        --     20,149    synthesis.rst
first synthesis                   top        synthesis       -44 e     -410      --        --        --     43,748    synthesis.rst
merge-table depth 4 / 8 / 16      top        synthesis       met e     --        --        --        --     26,382 /  synthesis.rst
                                                                                                           31,715 /
                                                                                                           42,413
placement, channels held to 60%   slice      placement       +58       0         --        27% e     --     --        placement.rst
placement, channels open          slice      placement       +38.2     0         -6.5      0         --     23,678    placement.rst
placement                         top        placement       +111.5    0         -5.1      0         --     43,265    placement.rst
layout of commit b6998cc          slice      GDS             +18.4     0         +8.1      0         0      26,467    routing.rst
layout of commit b6998cc          top        GDS             +88.7     0         +9.5      0         466    57,416    routing.rst
================================  =========  ==============  ========  ========  ========  ========  =====  ========  ===========================

``e`` marks an estimate by synthesis (wires by fan-out) or a crowded share at global route
rather than overflow. ``DRC`` is the router's marker count on the routed database.
