caac0838c0b9043f45d105eaba82d6017f1029d3ba5d81d3374c25f241361d16  final.def
