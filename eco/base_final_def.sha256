8e54e5d076fd6beda2676127ecf2889bbe088e7b9ee880ab40bffaf284909402  final DEF of layout run r19, release 1.1
