# Former name of tools/equivalence.mk, kept until the Makefile includes the new one
include $(ROOT)/tools/equivalence.mk
