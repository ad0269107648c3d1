c5b0fd3481f75fd2fad873b165ca30be  final/vp8_me.def
b0e4db7c0238a562c1b8255816cb6bed  clamp/final/vp8_me.def
