.. ===========================================================================
.. lane-place-1.rst  Deskew depth sweep and first lane placement
.. ===========================================================================

=====================
Run lane-place-1
=====================

The lane partition was synthesized at deskew depths of 24, 32 and 48 and
placed at 32 (`make lane-place`, commit 92f9b06) to choose the depth that
brings the partition nearest its planned 20,000 cells. Synthesis maps at
the slow corner with LVT flip-flops, and the floorplan stage swaps every
flip-flop but the reset synchronizers for a scan flip-flop.

The following table gives the sweep. No depth comes near the planned size.
Depth 48 is the nearest and became the RTL default, and the partition stays
about 7,700 cells under plan. Nothing was added to reach the planned size.

============  ===========  ===================  ===============  ==============
Depth         synth cells  without buffers      area after scan  die
============  ===========  ===================  ===============  ==============
24            10,099       9,105                1,515.6 um2      48.33 x 58.86
32            11,282       10,151               1,697.5 um2      51.03 x 62.37
48            13,738       12,321               2,066.0 um2      56.05 x 68.58
============  ===========  ===================  ===============  ==============

At depth 32 the placed partition met timing with ideal clocks::

    worst slack max 121.70
    tns max 0.00
    worst slack min 0.83

The worst core path is the deskew buffer's occupancy into its entry
multiplexers (10 levels, +123.8 ps), and the lane clock's worst is the
PRBS bit-error count (11 levels, +255.7 ps). The lane data inputs held by
+40.6 ps against the 40 ps budget at FF before any clock tree, so hold
buffers on ``lane_rxd`` were expected once the tree adds insertion delay
(run lane-route-1).
