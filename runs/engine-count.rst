Engine count
============

``ENGINE_COUNT`` is set to 4, the value in the range 3 to 8 that comes nearest to 85,000 placed cells
with the hold and scan buffers counted.

The first synthesis (see the first synthesis record) gives 7,597 + 15,063 x ``ENGINE_COUNT`` cells. The
trial placement at 6 engines (flow at commit 8c2b3e0 with the RTL of that commit) placed 104,869 cells
from 98,973 synthesized, a growth of 6% from port and repair buffers, with no hold repair yet because the
flow ends at placement with ideal clocks.

Hold repair after the clock tree adds buffers at the 50 ps hold of every memory input (about 80 inputs per
template bank) and on the scan paths, where one ASAP7 block needed one hold buffer for every four flops.
The estimate below takes one and a half buffers per memory input and one for every four flops.

==============  ===========  ===========  ============  ============  ==============
ENGINE_COUNT    Synthesis    Placed       Hold buffers  Total         From 85,000
==============  ===========  ===========  ============  ============  ==============
4               67,849       71,900       6,100         78,000        -7,000
5               82,912       87,900       7,600         95,500        +10,500
6               97,975       104,869      9,100         114,000       +29,000
==============  ===========  ===========  ============  ============  ==============

The placed figure at 6 engines is measured, the others are scaled from it. The hold buffers are an
estimate until the first clock tree, and the figure is checked again there. With four engines the level
holds 21 macros (16 template banks, 4 elastic buffers and the mode table).

Check at sign-off
-----------------

The whole sign-off run on the ECO stage's layout (commit 4829cd8) counts 76,696 placed cells with the hold
and scan buffers, from 68,156 synthesized (a growth of 12.5%, of which about 4,700 are hold buffers). A fifth
engine would add 15,063 x 1.125 = 16,950 cells, or 93,650 in all.

==============  ============  ==============
ENGINE_COUNT    Placed        From 85,000
==============  ============  ==============
4               76,696        -8,304 (measured)
5               93,650        +8,650 (scaled)
==============  ============  ==============

Four engines remain the nearest, by a small margin.
