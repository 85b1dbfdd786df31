# Runs

Each row is one run that decided something. Timing is setup at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 38 ps of uncertainty, from
placement parasitics with an ideal clock unless the stage says otherwise.
Hold is at the slow corner on the same database. Area is standard-cell area
after placement. Records of the runs are in the files named in the last
column.

| Run | Level | RTL commit | Stage reached | WNS (ps) | TNS (ns) | Hold (ps) | Overflow | DRC | Cells | Area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|---|---|
| slice-1 | slice | ffca982 | placement and repair | -63.2 | -67.4 | +36.9 | not routed | not routed | 78,228 | 11,462 | slice_placement.rst |
| slice-1-cts | slice | ffca982 | trial clock tree and repair | -50.7 | | -24.3 | not routed | not routed | 95,488 | | slice_placement.rst |
| slice-2 | slice | cff873e | placement and repair | +9.4 | 0.0 | +39.7 | not routed | not routed | 75,879 | 11,401 | slice_placement.rst |
| slice-3 | slice | 06a786e | placement and repair | -0.5 | -0.0005 | +39.6 | not routed | not routed | 76,313 | 11,419 | slice_placement.rst |
| top-1 | top | ffca982 | placement, trial global route | +118.1 | 0.0 | +35.9 | 0 | not routed | 63,034 | 10,680 | top_placement.rst |
| top-2 | top | ffca982 | placement, trial global route | +147.4 | 0.0 | +36.0 | 0 | not routed | 63,127 | 10,690 | top_placement.rst |
| bench-1 | cluster RTL | ffca982 | bench, 7 of 10 runs | | | | | | | | bench.rst |
| bench-2 | cluster RTL | 4d55cfc | bench, 11 of 12 runs | | | | | | | | bench.rst |
| bench-3 | cluster RTL | 06a786e | bench, 12 of 12 runs | | | | | | | | bench.rst |
| mutants-1 | both levels | cc775c8 | mutants | | | | | | | | mutants.rst |
| model-1 | models | 4881b02 | make model | | | | | | | | model/README.rst |

The top runs used a stand-in abstract of the slice at the planned outline of
139 x 91 um, not the slice's own abstract, so the top's figures leave out
the real slice size and every path into and out of the slices.
