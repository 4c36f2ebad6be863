"""Floating-point and bit-exact models of chest_core, with the channel set."""
