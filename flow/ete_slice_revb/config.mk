# Revision B is the slice's own layout after the ECO, so the flow's finish and GDS steps read
# the slice's settings and write into a folder of their own.
include $(ETE_ROOT)/flow/ete_slice/config.mk
