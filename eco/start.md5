0602aeb62615bea54dd62960b59ae50e  6_final.def
