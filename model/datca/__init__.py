"""Bit-exact reference model of Datca-CIM."""
