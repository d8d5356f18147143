# GDS merge command, included by the top-level Makefile
# KLayout's Python module runs the merge script, in the Python that has it.
GDS_CMD = $(PYTHON_EXE)
