# Bench runs outside the sign-off list

.PHONY: num-vc align-links defects

# Build the bench on a copy of the RTL at NUM_VC 6 and run every run of the list
num-vc:
	tests/num_vc/run.sh 6

# Run align_first and align_last with each link named
align-links:
	tests/align_links/run.sh

# Build the benches and run the defect runs, with the node stream also at NUM_VC 4 and 6
defects:
	tests/defects/run.sh
