Runs
====

=================  ==================  ========  ========  ============  ========  ===  =========================
Run                Stage reached       WNS (ps)  TNS (ps)  Hold (ps)     Overflow  DRC  Area
=================  ==================  ========  ========  ============  ========  ===  =========================
tile taps trial    synthesis only      --        --        --            --        --   20,518 cells, 3,060 um2
tile place (02)    detailed placement  +39.4     0         31 endpoints  --        --   25,429 cells synthesized
tile route 1 (03)  global route fails  --        --        --            1,959     --   31,579 cells
tile route 2 (03)  stopped after CTS   -256.7    --        --            0         --   --
tile route 3 (03)  global route        -33.0     -33.0     0 endpoints   0         --   30,067 cells
tile routed (05)   detailed route      -36.6     -141.0    7 endpoints   0         0    30,067 cells before route
top place (04)     detailed placement  -375.7    -314,354  --            --        --   61,167 cells synthesized
top place 2 (06)   detailed placement  -261.8    -33,800   -14.1 ps      --        --   64,928 cells placed
tile GDS 1 (07)    GDS, sign-off       +27.8     0         -40.0 shift   0         0    25,429 cells synthesized
tile GDS 2 (07)    GDS, sign-off       +25.8     0         +5.2          0         0    28,351 cells placed
top place 3 (08)   detailed placement  -37.7     -968      -23.1 ps      --        --   60,642 cells synthesized
top tree (09)      clock tree          -363.8    --        -208.9 ps     --        --   12,702 hold buffers
top route (09)     global route        -483.9    -27,329   -241.8 ps     35,341    --   --
top route (09)     detailed, stopped   --        --        --            35,341    --   134,049 router violations
top tree (10)      clock tree          -230.2    -11,911   +5.0          --        --   2,915 hold buffers
top route (10)     global route        -2,294.0  --        -436.6        870       --   83,787 nets routed
top route (10)     detailed route      --        --        --            870       422  15 passes, 1 h 19 min
top GDS (12)       GDS, sign-off       -1,657.2  --        -458.7        870       422  extracted, SS
top tree (13)      clock tree          -263.9    --        --            --        --   b44588e, placement parasitics
top route (13)     global route        -1,033.7  --        -256.2        1,291     --   before repair; TNS -1,076,551
top route (13)     setup repair        -831.4    --        --            --        --   TNS -823,947; hold stopped
top route (14)     clock rebalance     -1,045.6  --        -106.4        1,291     --   b44588e, 3,615 delay buffers; TNS -1,038,840
top route (14)     setup repair        -698.1    -441,464  -270.2        --        --   b44588e; hold stopped, GRT-0183
trial (14)         clock tree          -245.1    --        --            --        --   rows 21.6 um apart
trial (14)         global route        -340.6    -27,981   -123.4        710       --   before repair, 32 min
trial (14)         clock tree          -1,083.0  --        --            --        --   soft blockage over the array
top route (14)     clock rebalance     -324.6    --        --            710       --   8d5a785, 950 delay buffers
top route (14)     setup repair        -199.2    -8,160    -71.1         --        --   8d5a785
top route (14)     hold repair         -198.4    -8,852    -37.6         --        --   8d5a785, 414 hold buffers
top route (14)     detailed route      --        --        --            710       624  15 passes, 2 h 10 min
top GDS (14)       GDS, sign-off       -189.8    -9,156    -67.8         710       624  extracted; hold at FF
trial (14)         global route        -676.6    -83,066   -187.2        735       --   denser power grid
top tree (15)      clock tree          -143.5    --        --            --        --   c7ad324 RTL, 5,025 hold buffers
top route (15)     global route        -338.4    -101,971  -61.1         5         --   439ab7b, before repair
top route (15)     clock rebalance     -341.0    -123,854  -29.5         --        --   827 delay buffers
top route (15)     setup repair        -240.4    -2,942    -29.3         --        --   worst at scan_out
top route (15)     hold repair         -241.8    -3,354    -26.8         --        --   8,902 hold buffers, 25 ps
top route (15)     detailed route      --        --        --            5         0    8 passes, 1 h 30 min
top GDS (15)       GDS, sign-off       -204.6    -3,140    -66.5         5         0    3d8c78a, extracted; FF hold
tile tree (16)     clock tree          --        --        --            --        --   registers 261 to 279 ps, 86 gate copies
tile GDS (16)      GDS, sign-off       +2.6      0         +4.5          0         0    aa844cb, SIGNOFF PASS
top place (16)     detailed placement  --        --        --            --        --   record selects in a region: 83, 18 cells unplaced
top tree (16)      clock tree          -263.1    -1,009    --            --        --   73d0610, worst at scan_out; 2,827 hold buffers
top route (16)     global route        --        --        --            --        --   wide trunk rule: overflow, restarted
top route (16)     global route        -88.4     -1,583    -17.5         0         --   73d0610, before repair
top route (16)     clock rebalance     --        --        --            --        --   277 delay buffers, leaves 644 to 716 ps
top route (16)     setup repair        -163.7    -289      -17.5         --        --   worst at scan_out, 4 endpoints
top route (16)     hold repair         -165.5    -501      +6.8          --        --   14,558 hold buffers, 25 ps
top route (16)     detailed route      -128.3    -452      -22.3         0         1    15 passes, 1 h 15 min, 14 threads; flow extraction
top GDS (16)       GDS, partial s/o    -279.1    -971      -23.7         0         1    73d0610, extracted; FF hold
top place (16)     detailed placement  --        --        --            --        --   686 record selects fixed by script: passes
top repair (19)    GDS, sign-off       -420.8    -1,957    -6.6          0         1    flow of 7b5d636; DRC and routing unfinished
top repair (20)    stopped in groute   --        --        --            --        --   995 repeaters; incremental route over 1 h
top repair (20)    GDS, s/o w/o DRC    -52.3     -344      +3.0          0         2    b788716, 8b1b597 constraints; gating checks
top tree (21)      tree stage, trials  --        --        --            --        --   clock cells 22.0 to 11.5 mW
top repair (21)    global route        --        --        --            477       --   9469f84; 810 repair buffers
top repair (21)    GDS, s/o w/o DRC    -251.0    -26,590   -122.8        477       1    worse: whole block routed again
eco guides (22)    global route        --        --        --            0         --   touched nets only: 2,849 rerouted
clean tree (23)    clock tree          -281.2    -1,077    --            --        --   8d73c96, worst at scan_out; 3,620 hold buffers
clean tree (23)    global route        -171.3    -995      +3.2          0         --   1,308 rebalance cells; 13,138 hold buffers
clean tree (23)    detailed route      --        --        --            0         1    15 passes, 2 h 20 min, 14 threads
enable hold (24)   clock tree          -273.3    -1,000    --            --        --   e9eeb3f, HB1xp67 chains; 4,418 hold buffers
enable hold (24)   global route        -136.5    -490      -8.1          0         --   964 rebalance cells; 13,866 hold buffers
enable hold (24)   detailed route      --        --        --            0         1    15 passes, 47 min, 14 threads
enable hold (24)   GDS, s/o w/o DRC    -42.2     -428      -38.9         0         1    before the repair stage; hold at FF
enable hold (24)   repair stage        --        --        --            0         --   stopped: 29,310 marks after 3 passes
guides (25)        clock tree          --        --        --            --        --   1de6a5e, SLVT flag gates; 4,398 hold buffers
guides (25)        global route        -141.3    -709      -1.0          0         --   928 rebalance cells; 14,109 hold buffers
guides (25)        detailed route      --        --        --            0         1    15 passes, 59 min, 14 threads
guides (25)        repair stage        --        --        --            5         1    2,990 nets routed against the others
guides (25)        GDS, s/o w/o DRC    -41.8     -152      -8.8          5         1    SRAM write data; hold at skid_valid
tile trunk (26)    clock tree          --        --        --            --        --   a004f8a, target 561.3 ps; 3,318 hold buffers
tile trunk (26)    global route        -149.3    -835      +5.9          0         --   719 rebalance cells; 13,716 hold buffers
tile trunk (26)    detailed route      --        --        --            0         1    route stage 10:29 to 11:50, 14 threads
tile trunk (26)    repair stage        --        --        --            0         1    2,903 nets routed again, 52 min route
tile trunk (26)    GDS, s/o w/o DRC    -28.6     -406      -5.4          0         1    ENA of a slot gate; hold at skid_valid
pin trials (27)    tile nets, A to F   --        --        --            --        --   tile-to-tile nets only; E 594, others 1
edge windows (28)  tile nets, G and H  --        --        --            --        --   G (64 passes) 1, H (M6 windows) 0
=================  ==================  ========  ========  ============  ========  ===  =========================

Setup figures are at SS with the 5% derates and 30 ps of uncertainty. Before the
clock tree they use ideal clocks and placement parasitics; the hold column counts
endpoints that the fast corner reported. DRC is blank where no run reached detailed
routing.

The top's tree and route rows are the flow's own figures, which also time the scan
ports; the worst setup path after the tree ends at ``scan_out[0]``.
