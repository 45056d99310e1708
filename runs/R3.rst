============================
R3 Second placement to GDS
============================

With the lockup paths constrained, placement gave mclk -4.4 ps at SS (2
endpoints) and every other clock positive. The flow then ran through the clock
trees, global and detailed routing, the ECO and the GDS merge in about ten
minutes at four threads.

==============  ===========  ===========  ===========  ===========
Stage           mclk setup   cclk setup   hclk setup   hold (SS/FF)
==============  ===========  ===========  ===========  ===========
placement       -4.4         +133.7       +238.6       -6.5
clock tree      +0.6         +159.2       +277.7       +5.0
global route    -120.4       +144.7       +162.9       -4.5
detailed route  -108.0       +170.2       +170.1       n/a
ECO             +0.3         +170.0       +170.1       +12.8
==============  ===========  ===========  ===========  ===========

Global route left no overflow (8,040 gcell edges over the adjusted capacity,
all with free tracks), and the router found no violation after fill. The tree
stage and the ECO inserted 3,645 hold buffers between them.
