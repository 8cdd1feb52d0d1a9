# -----------------------------------------------------------------------------
# handoff.mk : standalone hand-off constraints, written and read back
# -----------------------------------------------------------------------------

HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typical fast

# One session of the script
# $(1) level, $(2) mode, $(3) corner, $(4) step, $(5) folder if not the level's
define handoff_session
	LEVEL=$(1) MODE=$(2) CORNER=$(3) STEP=$(4) \
	  $(LAYOUT) -threads $(LAYOUT_THREADS) -no_splash -exit \
	  -log build/$(or $(5),$(1))/logs/handoff_$(2)_$(3)_$(4).log flow/handoff_sdc.tcl > /dev/null 2>&1 \
	  || { tail -n 20 build/$(or $(5),$(1))/logs/handoff_$(2)_$(3)_$(4).log; rm -f $$@; exit 1; }
endef

# Written, read back and compared
# A warning while the written file is read (an unknown command or a name that
# matches nothing) is caught from the log, between the session's two marks.
# $(1) level, $(2) mode, $(3) corner, $(4) folder if not the level's
define handoff_sdc_rule
build/$(or $(4),$(1))/handoff_sdc/$(1).$(2).$(3).sdc: build/$(or $(4),$(1))/final.odb constraints/$(1).$(2).sdc flow/handoff_sdc.tcl
	@mkdir -p build/$(or $(4),$(1))/logs
	$(call handoff_session,$(1),$(2),$(3),write,$(4))
	$(call handoff_session,$(1),$(2),$(3),check,$(4))
	@sed -n '/^handoff_sdc: reading/,/^handoff_sdc: read /p' build/$(or $(4),$(1))/logs/handoff_$(2)_$(3)_check.log \
	  | grep -E '\[(WARNING|ERROR)' && { echo "handoff: $$@ reads back with warnings"; rm -f $$@; exit 1; } || true
	@grep -h '^handoff_sdc: \(wrote\|PASS\)' build/$(or $(4),$(1))/logs/handoff_$(2)_$(3)_write.log \
	  build/$(or $(4),$(1))/logs/handoff_$(2)_$(3)_check.log
endef

$(foreach level,ilkn16_quad ilkn16_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# $(1) level, $(2) folder if not the level's
handoff_sdc_of = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                   build/$(or $(2),$(1))/handoff_sdc/$(1).$(mode).$(corner).sdc))
