.PHONY: bsdl

# the boundary scan description, from the pad and boundary order in the script
bsdl:
	python3 scripts/bsdl.py views/barnacle_qm.bsd
