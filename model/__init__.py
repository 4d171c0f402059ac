"""Holbaek-SCH reference model."""
