Earlier ECOs
============

The scripts and patches here made an earlier release as an ECO on a routed database. The current layout does not need them: its RTL already holds their change. They are kept for reference and are not part of the build, ``make ci`` or ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Folder
     - Release
     - Runs at commit
   * - ``inv_all``
     - 1.2, invalidate all, made on the routed database of release 1.1
     - e041ec2

To rebuild release 1.2, check out that commit, where ``Makefile`` includes ``eco/inv_all/eco.mk`` and the sign-off configuration stands at ``signoff/iommu_inv_all.toml``, and run ``make signoff`` there. ``iommu_inv_all.toml`` in this folder is a copy of that configuration. Its paths count from the root of the repository at that commit.
