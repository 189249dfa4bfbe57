# Functional ECO 1 of the top: the register engine stays armed through an abort

ECO1 := build/txs_top_eco1
ECO1_SRC := $(ECO1)/src

# Patches of the frozen RTL and bench, applied in this order to a copy
ECO1_RTL_PATCH := eco/eco1_rtl.patch
ECO1_TB_PATCH := eco/eco1_tb.patch
ECO1_PATCHES := $(ECO1_RTL_PATCH) $(wildcard $(ECO1_TB_PATCH))

.PHONY: eco1-sources

# Copy the frozen RTL and bench and patch the copy. A patch that does not
# apply exactly stops the build. Files are replaced only where their content
# changes, so that the stages after them restart only then.
eco1-sources:
	@rm -rf $(ECO1)/src.new && mkdir -p $(ECO1)/src.new
	@cp -r rtl tb $(ECO1)/src.new/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -d $(ECO1)/src.new -p1 --forward --batch --no-backup-if-mismatch < $$patch \
	    || { echo "eco1: $$patch does not apply to the frozen sources"; exit 1; }; \
	done
	@if [ -n "$$(find $(ECO1)/src.new -name '*.rej' -o -name '*.orig')" ]; then \
	  echo "eco1: a patch left rejected hunks"; exit 1; fi
	@mkdir -p $(ECO1_SRC)
	@rsync -rc --delete $(ECO1)/src.new/ $(ECO1_SRC)/
	@rm -rf $(ECO1)/src.new
