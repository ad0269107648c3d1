6043536c381798d555c6c0beddf6a43b  v1.3/final/vp8_me.def
2100156dd3f39223cd2c4d99d583ef9d  clamp/v1.3/final/vp8_me.def
