e226539f900adcdd492cb63c3ec76ce76ec663648e0549a6ed968597f9449262  final.def of run 039, the release 1.0 build of commit 82abe14
