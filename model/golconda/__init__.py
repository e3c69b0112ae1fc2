"""Bit-exact models of the Golconda-ABD units."""
