# Sign-off of every level from a clean build

.PHONY: signoff signoff-part signoff-top

signoff: signoff-part signoff-top own-checks
	@echo "signoff: both levels and the project's own checks have run"

# Partition to GDS and views, then its sign-off
signoff-part:
	@echo "== partition: layout to GDS and views"
	$(MAKE) cdec_part cdec_part-gds cdec_part-abstract
	@echo "== partition: sign-off"
	signoff run signoff/cdec_part.toml

# Top on the partition's views, then its sign-off
signoff-top: signoff-part
	@echo "== top: layout to GDS"
	$(MAKE) bingata_cdec
	@echo "== top: sign-off"
	signoff run signoff/bingata_cdec.toml
