"""Bit-exact reference model of the ocmulgee-sdfec iteration stage."""
