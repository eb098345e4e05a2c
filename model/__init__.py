"""Reference models of Entresol-IGR."""
