# Filter cycle at 8 and 12 lanes

.PHONY: lanes-test lanes-self-test

lanes-test:
	bash tests/lanes/run.sh

lanes-self-test:
	bash tests/lanes/run.sh --self-test
