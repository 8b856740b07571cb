"""Bit-exact reference model of belitung-eq."""
