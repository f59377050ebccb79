#!/bin/sh
exec poppy sim -nospecify -f "$1" --top "$2"
