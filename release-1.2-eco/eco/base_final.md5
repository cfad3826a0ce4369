# final.odb of release 1.1, run 21 (make signoff on a clean clone of 62876ea, 8 threads)
73ece4d6bcd8496a4d1c9e0b0dd982d0  final.odb
