6e40a4f02db31a0d7a5839d8481f9173  v1.4/final/vp8_me.def
