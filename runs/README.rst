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
merge-table depth 4               top        synthesis       met e     --        --        --        --     26,382    synthesis.rst
merge-table depth 8               top        synthesis       met e     --        --        --        --     31,715    synthesis.rst
merge-table depth 16              top        synthesis       met e     --        --        --        --     42,413    synthesis.rst
placement, channels held to 60%   slice      placement       +58       0         --        27% e     --     --        placement.rst
placement, channels open          slice      placement       +38.2     0         -6.5      0         --     23,678    placement.rst
placement                         top        placement       +111.5    0         -5.1      0         --     43,265    placement.rst
layout of commit b6998cc          slice      GDS             +18.4     0         +8.1      0         0      26,467    routing.rst
layout of commit b6998cc          top        GDS             +88.7     0         +9.5      0         466    57,416    routing.rst
staging abstract                  top        GDS             +9.3      0         +7.3      0         6      62,320    closure.rst
memories 0.54 um apart            top        GDS             +72.1     0         +9.0      0         0      61,290    closure.rst
slice M5 at 2.7 um, no skew       slice      GDS             +7.8      0         +8.1      0         0      27,041    closure.rst
memory grids, dense mesh          top        GDS             +51.4     0         +8.6      0         0      63,023    closure.rst
clusters of 40 um, slice ECO      slice      GDS             +13.0     0         +8.1      0         0      26,870    third_pass.rst
slice chains by clock gate        slice      global route    -83.8     -372.5    +8.4      0         --     26,101    cells.rst
top at mean, gate chains, ECO     top        GDS             +54.3     0         +5.7      1         0      53,069    third_pass.rst
clean checkout of f2acfbb         both       sign-off        same      0         same      1         0      same      clean_checkout.rst
release 1.0, v1.0 (e194179)       both       release         same      0         same      1         0      same      release.rst
tidied inputs, f85cfaa            both       sign-off        same      0         same      1         0      same      release.rst
stitching clean-up, ECO hold      slice      sign-off        +14.8     0         +8.2      0         0      27,468    scan_buffers.rst
stitching clean-up, ECO hold      top        sign-off, FAIL  +38.5     0         +6.9      1         0      55,228    scan_buffers.rst
slice outputs held to 320 ps      slice      sign-off, FAIL  +15.4     0         +8.1      0         0      27,851    scan_buffers.rst
slice outputs held to 320 ps      top        sign-off, FAIL  +16.4     0         +7.0      1         0      51,823    scan_buffers.rst
v1.0 rebuilt on a new machine     both       GDS             same      0         same      1         0      same      scan_buffers.rst
spare groups, trial steps         slice      ECO             +16.3     0         +6.3      0         0      27,367    spares.rst
spare groups, trial steps         top        clock tree      +69.0     0         +6.0      --        --     47,467    spares.rst
port band held by a region        slice      ECO, 2 opens    +13.4     0         +8.1      0         2      27,788    boundary.rst
registers at their pins' height   slice      global route    -88.2     -17,710   +2.1      --        --     27,082    boundary.rst
band spread, buffer at each pin   slice      3 sign-off      +10.1     0         +10.0     0         0      29,252    boundary.rst
release 1.1 pass, first layout    slice      sign-off, FAIL  +14.9     0         +10.2     0         0      30,966    boundary.rst
1.1 first round, f602c44          slice      sign-off        +18.2     0         +9.5      0         0      29,640    boundary.rst
1.1 first round, f602c44          top        sign-off        +43.2     0         +6.3      0         0      51,395    boundary.rst
slice hold by delay cells         slice      GDS             +21.0     0         +9.3      0         0      29,090    boundary.rst
slice at top A's loads            slice      GDS, 55.4%      +7.0      0         +7.9      0         0      30,730    boundary.rst
slice hold first, missed ends     slice      3 sign-off      +7.0      0         +8.1      0         0      28,190    boundary.rst
top with that slice, M5 at 5.4    top        sign-off, FAIL  +22.9     0         +6.8      0         0      51,014    boundary.rst
top with M5 at 2.7 um             top        4 sign-off      +44.7     0         +5.8      0         0      50,996    boundary.rst
slice loads over three tops       slice      sign-off        +17.5     0         +8.1      0         0      28,807    boundary.rst
top, ECO hold under 6.5 ps        top        sign-off        +24.0     0         +7.5      0         0      51,828    boundary.rst
release 1.1, v1.1 (92b44e4)       both       release         same      0         same      0         0      same      release_1_1.rst
three mends, 1.6 um mesh          top        3 sign-off      +37.1     0         +8.3      1         0      53,515    mends_1_1.rst
three mends, 1.75 um mesh         top        flat FAIL       +22.8     0         +7.9      1         0      53,745    mends_1_1.rst
slices' branches delayed          top        sign-off        +32.3     0         +6.6      1         0      53,586    mends_1_1.rst
status synchronizer wrapper       top        flat FAIL       +39.2     0         +6.7      1         0      52,672    status_sync.rst
memory feeds on BUFx16f           top        sign-off        +24.4     0         +7.2      0         0      52,831    status_sync.rst
================================  =========  ==============  ========  ========  ========  ========  =====  ========  ===========================

``e`` marks an estimate by synthesis (wires by fan-out) or a crowded share at global route
rather than overflow. ``DRC`` is the router's marker count on the routed database.

Until the flow's overflow reader was made strict, it matched none of the router's messages and read
0 at every global route, so the overflow column above is a measurement only where the log was read
again. The logs of the last layout show no gcell edge over capacity at either level's global route.
Detailed routing leaves no marker at either level.

The layout pictures ``dlc_slice.png`` and ``dlc_top.png`` are the final stages' pictures of the
layouts of commit 959dd3f, scaled down by ``make runs-pictures``. The sign-off excerpts
``dlc_slice_signoff.txt`` and ``dlc_top_signoff.txt`` are lines of that layout's whole sign-off log
and reports.
