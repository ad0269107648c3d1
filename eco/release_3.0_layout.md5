f2a475fa87416b4aa263147c1e4cb522  final/vp8_me.def
6db8411dbf9af601d6469ca7f4e9bbc6  final/vp8_me.gds
0e9d111afeabdab7ef65b2a6c0beec89  clamp/final/vp8_me.def
6efdb143d0498936ce3a0fd3b135ef2b  clamp/final/vp8_me.gds
