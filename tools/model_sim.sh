#!/bin/sh
exec poppy sim --threads 1 --build-threads 2 "$@"
