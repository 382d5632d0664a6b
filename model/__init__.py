"""Asarum-MAP reference model."""
