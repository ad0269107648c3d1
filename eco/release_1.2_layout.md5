b7a53fcc5a67f692c9e201fb25e58274  v1.2/final/vp8_me.def
f3b84bcb1a2ee8aca145841af2794c52  clamp/v1.2/final/vp8_me.def
